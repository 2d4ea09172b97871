# mocoa_fie detailed route and antenna check

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/global_route.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]
source tools/mocoa_fie_hooks.tcl

# Route
# M1 carries the cells' pins and rails only. Over the tiles the blockages leave M7 alone.
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
check_placement

# Repair on the extracted wires
# Setup at SS and hold at FF, timed as functional sign-off times them. Each round routes its changes and
# extracts again, and a round that loses is undone.
mocoa_fie_repair_routed $route_options $platform/rcx_patterns.rules 3 2
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check can only find nothing. It stays, so that
# a platform with rules stops here.
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations"
}

write_db $results/route.odb
