# Abstract and timing view of the tile with its spares, one corner a session

set view_corner $::env(VIEWS_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
set views $::env(ECO_RESULTS)/views
source flow/common/platform.tcl
source flow/common/constraints.tcl

read_db $::env(ECO_RESULTS)/final.odb
set ::clock_tree_built 1
read_constraints $views/fie_tile.views.sdc
read_spef $views/fie_tile.spef

write_timing_model -library_name fie_tile_$view_corner $views/fie_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fie_tile.lef
}
