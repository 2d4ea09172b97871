# Timing-driven placement at the slow corner around the fixed slices

source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/fie_tile/settings.tcl

read_db build/fie_tile/5_pdn.odb
read_constraints constraints/fie_tile.func.sdc
set reports build/fie_tile/reports
file mkdir $reports

# Global placement
global_placement -timing_driven -density 0.70

# Scan chains
source flow/fie_tile/chains.tcl

# Electrical repair, setup repair and legal places
# scan_en is free here, so its fanout of about 2,600 enables gets a buffer tree from the electrical repair.
# The setup repair then buffers the chain hops and the scan ports, which the timed placement never saw.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Flow checks
check_constraints $reports/place_check_setup.txt
check_macros
check_supplies {VDD VSS}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 > $reports/place_inputs.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 > $reports/place_outputs.txt
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -group_path_count 5 > $reports/place_clock_gates.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max
report_tns
report_design_area

write_db build/fie_tile/6_place.odb
write_def build/fie_tile/6_place.def

# Congestion probe
# A global route of the placed tile, not saved, shows where the wires will crowd.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
