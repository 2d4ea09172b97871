# Abstract and timing view of the routed top for the SoC
# One corner a session: with several loaded, the fast view would take the slow clock-to-output.

set results $::env(MOCOA_FIE_RESULTS)
set view_corner $::env(VIEWS_CORNER)
set corners [list $view_corner]
read_db $results/final.odb
source [file dirname [info script]]/libraries.tcl
read_spef $results/final.spef

# The SDC has no driving cells, since the model would count them into every arc. scan_en stays free, so
# the shift paths have arcs too.
set ::clock_tree_built 1
read_sdc $results/views/mocoa_fie.views.sdc

write_timing_model -library_name mocoa_fie_$view_corner $results/views/mocoa_fie_$view_corner.lib
# The abstract comes with the slow view.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/mocoa_fie.lef

  # L-shaped obstructions
  # The abstract covers the whole bounding box on every layer, notch included, which would keep the display
  # compositor out of it. Each such rectangle becomes the two rectangles of the L: the south half over the
  # full width, and the northwest quarter.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend notch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
  }
  if {[llength $notch] != 2} {
    error "views: the outline has [expr {[llength $notch] / 2}] inner corners, one expected"
  }
  lassign $notch notch_x notch_y
  set channel [open $results/views/mocoa_fie.lef]
  set text [read $channel]
  close $channel
  set width [expr {[$die xMax] / double($dbu)}]
  set full {}
  set split 0
  foreach line [split $text \n] {
    if {[regexp {^(\s*)RECT\s+0\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent bottom right top]
        && $right == $width && $top > $notch_y} {
      lappend full "${indent}RECT  0 $bottom $right $notch_y ;"
      lappend full "${indent}RECT  0 $notch_y $notch_x $top ;"
      incr split
    } else {
      lappend full $line
    }
  }
  if {$split == 0} {
    error "views: no obstruction over the whole outline to split"
  }
  set channel [open $results/views/mocoa_fie.lef w]
  puts -nonewline $channel [join $full \n]
  close $channel
  puts "views: $split obstructions split along the notch at $notch_x, $notch_y um"
}
