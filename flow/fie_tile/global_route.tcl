# Global route, then setup and hold repair on the routed estimates

set corners {slow fast}
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FIE_TILE_SDC)
set reports $::env(FIE_TILE_BUILD)/reports

# Global route
# Without -allow_congestion the route stops the flow where the tracks run out, so detailed routing only
# ever sees a route that fits.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair
# The hold repair keeps its margin and may use the delay cells, as after the tree.
unset_dont_use {HB*xp67_ASAP7_75t_*}
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $reports/global_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(FIE_TILE_BUILD)/8_global_route.odb
write_def $::env(FIE_TILE_BUILD)/8_global_route.def
