# Abstract and timing view of the routed tile for the top
# One corner a session: with several loaded, the fast view would take the slow clock-to-output.

set view_corner $::env(VIEWS_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
source flow/common/platform.tcl
source flow/common/constraints.tcl

# Stage
# An early top is placed against views of the tile after its clock tree, on estimated wires, since views of a
# placed tile with ideal clocks read the top's tile-pin paths too kindly.
set views $::env(FIE_TILE_BUILD)/views
set database $::env(FIE_TILE_BUILD)/10_fill.odb
if {[info exists ::env(VIEWS_EARLY)]} {
  set views $::env(FIE_TILE_BUILD)/views_cts
  set database $::env(FIE_TILE_BUILD)/7_cts.odb
}

read_db $database
set ::clock_tree_built 1
read_constraints $views/fie_tile.views.sdc
if {[info exists ::env(VIEWS_EARLY)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $views/fie_tile.spef
}

write_timing_model -library_name fie_tile_$view_corner $views/fie_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fie_tile.lef
}
