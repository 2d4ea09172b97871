# Abstract and timing view of the routed tile for the top
# One corner a session: with several loaded, the fast view would take the slow clock-to-output.

set view_corner $::env(VIEWS_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
source flow/common/platform.tcl
source flow/common/constraints.tcl

read_db build/fie_tile/10_fill.odb
set ::clock_tree_built 1
read_constraints build/fie_tile/views/fie_tile.views.sdc
read_spef build/fie_tile/views/fie_tile.spef

write_timing_model -library_name fie_tile_$view_corner build/fie_tile/views/fie_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/fie_tile/views/fie_tile.lef
}
