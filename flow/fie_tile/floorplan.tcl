# Tile floorplan: outline, tracks, taps and pins

source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/fie_tile/settings.tcl

read_verilog $::env(FIE_TILE_NETLIST)
link_design fie_tile
read_constraints $::env(FIE_TILE_SDC)

# Outline
set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set column_width [expr {$column_sites * $site_width}]
set core_width [expr {$column_count * $column_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Taps
# One at both ends of each row and one at the west edge of the middle column keep every cell within 16 um
# of a tap. Standing on column edges, they leave each slice room for a scan flop in every row.
set block [ord::get_db_block]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set middle [ord::microns_to_dbu [expr {$core_margin + $column_count / 2 * $column_width}]]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set places [list [$box xMin] $middle [expr {[$box xMax] - [$tap_master getWidth]}]]
  foreach x $places tap_index {0 1 2} {
    set tap [odb::dbInst_create $block $tap_master TAP_${row_index}_$tap_index]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
  incr row_index
}

# Pins
# Each column gets its pins centred on every other track of the pin layer, in the order given.
set pin_tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX]

proc place_column_pins {edge column pins} {
  global core_margin column_width pin_tracks pin_layer pin_length die_height
  set left [ord::microns_to_dbu [expr {$core_margin + $column * $column_width}]]
  set right [ord::microns_to_dbu [expr {$core_margin + ($column + 1) * $column_width}]]
  set tracks {}
  foreach x $pin_tracks {
    if {$x >= $left && $x < $right} {
      lappend tracks $x
    }
  }
  set step [expr {[llength $tracks] / [llength $pins]}]
  if {$step < 2} {
    error "floorplan: column $column has [llength $tracks] tracks for [llength $pins] pins"
  }
  set first [expr {([llength $tracks] - ([llength $pins] - 1) * $step) / 2}]
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  foreach pin $pins {
    set x [ord::dbu_to_microns [lindex $tracks $first]]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr first $step
  }
}

# South edge: bits 2k and 2k+1 of the four records under column k, one scan input every fourth column,
# reset, scan enable and threshold at the west end, and the fields the scaler reads at the east end. The
# clock enters at the middle, which gives the tile's tree its shortest longest branch.
set west_pins [list rst_n scan_en {*}[lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat cfg_threshold\[$i\] }]]
set east_pins {}
foreach bus {cfg_phase bc_row bc_pair bc_present tile_x tile_y} {
  set width [llength [get_ports $bus\[*\]]]
  for {set i 0} {$i < $width} {incr i} {
    lappend east_pins $bus\[$i\]
  }
}
lappend east_pins bc_valid bc_first bc_last
set end_columns [dict create 0 [lrange $west_pins 0 9] 1 [lrange $west_pins 10 end] \
                   31 [lrange $east_pins 0 11] 30 [lrange $east_pins 12 23] 29 [lrange $east_pins 24 end]]

for {set column 0} {$column < $column_count} {incr column} {
  set pins {}
  foreach bit [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    foreach record {bc_a0 bc_a1 bc_b0 bc_b1} {
      lappend pins $record\[$bit\]
    }
  }
  if {$column % 4 == 1} {
    lappend pins scan_in\[[expr {$column / 4}]\]
  }
  if {$column == $column_count / 2} {
    lappend pins clk
  }
  if {[dict exists $end_columns $column]} {
    lappend pins {*}[dict get $end_columns $column]
  }
  place_column_pins south $column $pins
}

# North edge: px_data bits 2k and 2k+1 over column k, px_valid beside the top bits, and one scan output
# every fourth column.
for {set column 0} {$column < $column_count} {incr column} {
  set pins {}
  if {$column < 16} {
    lappend pins px_data\[[expr {2 * $column}]\] px_data\[[expr {2 * $column + 1}]\]
  }
  if {$column == 15} {
    lappend pins px_valid
  }
  if {$column % 4 == 2} {
    lappend pins scan_out\[[expr {$column / 4}]\]
  }
  if {[llength $pins]} {
    place_column_pins north $column $pins
  }
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $::env(FIE_TILE_BUILD)/2_floorplan.odb
write_def $::env(FIE_TILE_BUILD)/2_floorplan.def
