# mocoa_fie global route, then setup and hold repair on the routed wires at the slow and fast corners

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/cts.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route
# Signals run on M2 to M7 and clocks on M4 to M7. The tiles' routing blockages leave them M7 alone. A quarter
# of each layer's tracks is held back for the detailed router. Without -allow_congestion any overflow
# stops the flow here, so detailed routing only ever starts from a route without one.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Tiles, SRAMs and port registers on the register tree
# The routed wires add 15 to 30% to the clock nets of the estimate, more where they must go round, so the
# tiles' and SRAMs' clocks and the registers on port paths are fed again as after the tree
# (clock_feed.tcl), now by the routed wires.
source [file dirname [info script]]/clock_feed.tcl
source tools/mocoa_fie_hooks.tcl
set tile_table [insertion_table $::env(FIE_TILE_LIB)]
set sram_lead 50.0
set feed_reach 40.0
set route_feed_rounds 3

# Speed grade settings, which may skip this feed
if {[info exists ::env(MOCOA_FIE_GRADE_SETTINGS)]} {
  source $::env(MOCOA_FIE_GRADE_SETTINGS)
}
for {set round 0} {$round < $route_feed_rounds} {incr round} {
  global_route -start_incremental
  set moved [feed_macro_clocks]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "feed round $round: $moved clock buffers fed from another net"
}
global_route -start_incremental
puts "[remove_idle_clock_buffers] idle tree buffers removed"
global_route -end_incremental
estimate_parasitics -global_routing
report_macro_clocks
report_port_registers

# Repair
# Slew and load first, with scan_en free so that its tree is held to the limits too. Sign-off holds it
# constant in each mode but still reads the slew at every enable pin. Hold follows, with the delay cells
# allowed and only at the ends that miss, since the routed repair comes later, then setup, with the tree
# and the registers kept, once the hold cells are routed. Both are timed as functional sign-off times
# them, with scan_en low, which still times the chain hops (see the clock tree stage).
set block [ord::get_db_block]
global_route -start_incremental
mocoa_fie_repair_limits 40
global_route -end_incremental
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
set before [llength [$block getInsts]]
mocoa_fie_repair_missed_hold
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
mocoa_fie_repair_setup
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
foreach name $corners {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $name [sta::worst_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}
report_tns -digits 1 > $reports/global_route_summary.rpt
report_design_area >> $reports/global_route_summary.rpt

write_db $results/global_route.odb
