#!/usr/bin/env tclsh
# SLVT share of the cells in the routed netlists: check_slvt.tcl TILE_NETLIST TOP_NETLIST
# Counted per level and over the whole macro, with each tile copy counted once for every instance.
# Fill, tap and decap cells are not in these netlists.

set limit_pct 32.0
lassign $argv tile_netlist top_netlist

# {all slvt tiles}: kit cells by flavour, and instances of the tile
proc count_cells {path} {
  set channel [open $path]
  set all 0
  set slvt 0
  set tiles 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_(R|L|SL))\s} $line -> master flavour]} {
      incr all
      if {$flavour eq "SL"} {
        incr slvt
      }
    } elseif {[regexp {^\s*fie_tile\s} $line]} {
      incr tiles
    }
  }
  close $channel
  if {$all == 0} {
    error "$path holds no kit cell"
  }
  list $all $slvt $tiles
}

set failures 0
proc judge {name all slvt} {
  global limit_pct failures
  set share [expr {100.0 * $slvt / $all}]
  set ok [expr {$share <= $limit_pct}]
  puts [format "%s %s: %d SLVT of %d cells (%.1f%%, at most %.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] $name \
    $slvt $all $share $limit_pct]
  if {!$ok} {
    incr failures
  }
}

lassign [count_cells $tile_netlist] tile_all tile_slvt
lassign [count_cells $top_netlist] top_all top_slvt tiles
if {$tiles != 16} {
  puts "FAIL top: $tiles tile instances, 16 expected"
  incr failures
}
judge tile $tile_all $tile_slvt
judge top $top_all $top_slvt
judge macro [expr {$top_all + $tiles * $tile_all}] [expr {$top_slvt + $tiles * $tile_slvt}]
if {$failures} {
  puts "SLVT share: $failures failed"
  exit 1
}
puts "SLVT share: every level within $limit_pct%"
