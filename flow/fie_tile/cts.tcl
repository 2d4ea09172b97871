# Clock tree, then setup and hold repair at the slow and fast corners

set corners {slow typical fast}
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/6_place.odb
read_constraints $::env(FIE_TILE_SDC)
set reports $::env(FIE_TILE_BUILD)/reports
file mkdir $reports

# Clock wires
# The tree is routed on M4 to M6, and its estimate takes M5, which has about a third of the resistance that
# the platform assumes for clock wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree
# The router bounds skew and slew with options of its own, which its hook adds. Without the hook the
# same tree is built unbounded.
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}

# Port budgets after the tree
# at_mean_arrival now names the register at the mean clock arrival as the reference pin of every port delay.
set ::clock_tree_built 1
read_constraints $::env(FIE_TILE_SDC)
estimate_parasitics -placement

# Repair at the slow and fast corners
# scan_en stays free, as in placement. The tester switches it between shift and capture, so its tree and
# the enables behind it are timed here like any input, which cost 7 delay cells. The chain hops are held
# in either case, since a scan input keeps its hold check whatever scan_en is. Every input register needs
# about 30 ps more than its pin gives at -min 0, so hold repair may use the kit's delay cells, which the
# platform bars along with the other fractional drives.
repair_design
repair_timing -setup
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
report_clock_skew > $reports/cts_skew.txt
foreach name $corners {
  report_clock_skew -scenes $name >> $reports/cts_skew.txt
  report_clock_latency -clock clk -scenes $name >> $reports/cts_skew.txt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Spares
# A speed grade places its spare clusters here, after the tree and its repairs, since placed spares held
# against the legalizer made the tree builder cut its leaves in half.
if {[info exists ::env(SPARE_PLAN)]} {
  source flow/common/spares.tcl
}

write_db $::env(FIE_TILE_BUILD)/7_cts.odb
write_def $::env(FIE_TILE_BUILD)/7_cts.def
