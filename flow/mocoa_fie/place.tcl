# mocoa_fie global placement, timed at the slow corner

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

read_db $results/pins.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)
# Placement is timed as functional sign-off times it, with scan_en low. The SDC leaves the enable
# free, so that hold repair after the clock tree still sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement
# The channels are narrow and full of pins, so the density stays moderate.
global_placement -timing_driven -density $::env(MOCOA_FIE_DENSITY)

# Port buffers, slew, load and fanout repair, then legal rows
# scan_en is freed for these steps, so that it gets its port buffer and a buffer tree like any other.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
