# ECO of the routed top: repair of the new paths on extracted wires, fill, and the finished layout with its
# netlist and parasitics

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/eco_routed.odb
source flow/mocoa_fie/libraries.tcl
source tools/eco_hooks.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# Released cells
# Only the ECO's own cells may be sized or moved by the repair; every other cell is locked and kept.
set new_names [dict create]
set list [open $reports/eco_cells.txt]
while {[gets $list line] >= 0} {
  dict set new_names [lindex $line 0] 1
}
close $list
set locked {}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  lappend kept [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set_dont_touch [get_cells $kept]

# Timing on the extracted wires, as functional sign-off times it, with scan_en low, which still times the
# chain hops
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_case_analysis 0 [get_ports scan_en]

proc eco_slack {when} {
  foreach {corner check} {slow max fast min} {
    set slack [sta::worst_slack -$check -scene $corner]
    puts [format "eco timing %s: %s %s %.1f ps" $when $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
  }
}
eco_slack "before repair"

set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
# Setup is repaired to 20 ps, so that a released net that gained a load of the ECO gets a buffer in front of
# that load, since the released cells on it may not be sized.
# Release 1.2 keeps a slew margin, since sign-off found a slew of its read logic 7 ps over the limit that the
# router's timer had under it.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
eco_repair_routed $route_options $rules 20 10 $slew_margin
detailed_route {*}$route_options -output_drc $reports/eco_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $rules
eco_slack "after repair"

foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
unset_dont_touch [get_cells $kept]

# Fill, as in the released top
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $reports/eco_fill_drc.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/final.v
extract_parasitics -ext_model_file $rules
write_spef $results/final.spef
