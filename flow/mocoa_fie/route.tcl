# mocoa_fie detailed route and antenna check

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/global_route.odb
source [file dirname [info script]]/libraries.tcl
source tools/mocoa_fie_hooks.tcl

# Route
# M1 carries the cells' pins and rails only. Over the tiles the blockages leave M7 alone.
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
check_placement

# Constraints on the extracted wires
# The port budgets count from the registers' mean clock arrival, so the SDC is read once the routed wires
# are extracted. Read earlier, on estimated wires, it took a reference register some 20 ps off sign-off's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]

# Repair on the extracted wires
# Setup at SS and hold at FF, timed as functional sign-off times them. Each round routes its changes and
# extracts again, and a round that loses is undone. Hold is repaired to 10 ps, since the SRAMs have typical
# views only and a margin of 2 ps left eleven ends under 10 ps at sign-off.
mocoa_fie_repair_routed $route_options $platform/rcx_patterns.rules 3 10
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check can only find nothing. It stays, so that
# a platform with rules stops here.
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations"
}

write_db $results/route.odb
