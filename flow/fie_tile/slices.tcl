# Slice placement of the tile's record registers
# Column k of the 32 carries record bits 2k and 2k+1. Its input registers sit at the south end, its store
# registers in two bands (bit 2k, then bit 2k+1 on top, each with entries 0 to 15 of store A and then of
# store B) and its output registers at the north end, under their px_data pins. The registers are fixed
# here and the logic is placed around them.

source flow/common/platform.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/3_scan.odb

set block [ord::get_db_block]
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]

# Registers by name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_in_reg\.(a0|a1|b0|b1)_q\[(\d+)\]} $name -> record bit]} {
    dict set registers input $record $bit $inst
  } elseif {[regexp {^u_store_(a|b)\.g_entry\[(\d+)\]\.entry_q\[(\d+)\]} $name -> store entry bit]} {
    dict set registers store $bit $store $entry $inst
  } elseif {[regexp {^u_out_reg\.px_data_q\[(\d+)\]} $name -> bit]} {
    dict set registers output $bit $inst
  }
}

set counts [list [llength [dict keys [dict get $registers input]]] [llength [dict keys [dict get $registers store]]] \
              [llength [dict keys [dict get $registers output]]]]
if {$counts ne {4 46 32}} {
  error "slices: found registers for $counts records, store bits and pixel bits, not 4 46 32"
}

# Sites taken by the taps, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [[[lindex $rows 0] getBBox] yMin]) / [[[lindex $rows 0] getSite] getHeight]}]
    dict lappend taken $row [list [$box xMin] [$box xMax]]
  }
}

# The register goes to the westmost free place of its column in that row.
proc place_in_slice {inst column row} {
  global rows site_width core_left column_sites taken
  set width [[$inst getMaster] getWidth]
  set x [expr {$core_left + $column * $column_sites * $site_width}]
  set right [expr {$x + $column_sites * $site_width}]
  set busy [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  while {$x + $width <= $right} {
    set clash 0
    foreach span $busy {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clash [lindex $span 1]
      }
    }
    if {!$clash} {
      set row_object [lindex $rows $row]
      $inst setOrient [$row_object getOrient]
      $inst setLocation $x [[$row_object getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken $row [list $x [expr {$x + $width}]]
      return
    }
    set x [expr {$clash + ($clash - $core_left) % $site_width}]
  }
  error "slices: no room for [$inst getName] in column $column, row $row"
}

# Input registers
set placed 0
foreach record {a0 a1 b0 b1} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set row [expr {($bit % 2) * 4 + [lsearch {a0 a1 b0 b1} $record]}]
    place_in_slice [dict get $registers input $record $bit] [expr {$bit / 2}] $row
    incr placed
  }
}

# Store bands
for {set bit 0} {$bit < 46} {incr bit} {
  foreach store {a b} {
    for {set entry 0} {$entry < 16} {incr entry} {
      set row [expr {$band_first_row + ($bit % 2) * $band_rows + ($store eq "b") * 16 + $entry}]
      place_in_slice [dict get $registers store $bit $store $entry] [expr {$bit / 2}] $row
      incr placed
    }
  }
}

# Output registers
for {set bit 0} {$bit < 32} {incr bit} {
  set row [expr {$row_count - 2 + $bit % 2}]
  place_in_slice [dict get $registers output $bit] [expr {$bit / 2}] $row
  incr placed
}
puts "slices: $placed registers placed"

write_db $::env(FIE_TILE_BUILD)/4_slices.odb
write_def $::env(FIE_TILE_BUILD)/4_slices.def
