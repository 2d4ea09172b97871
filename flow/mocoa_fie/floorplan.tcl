# mocoa_fie floorplan: outline, tiles, SRAMs, keep-outs and taps

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set_thread_count $::env(THREADS)

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
read_verilog $::env(MOCOA_FIE_NETLIST)
link_design mocoa_fie

# Scan flops
# Every flop becomes its scan twin under its own name. The twin has two more pins, which a master swap
# refuses, so each one is made anew. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# Outline
# The northeast quarter belongs to the display compositor's scaler, so the die is an L.
set width 684.0
set height 300.0
set notch_x 342.0
set notch_y 150.0
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Grids
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
# Tile origins step in whole sites and whole M5 tracks, so the tiles' pins land on the top's tracks.
set column_grid 0.432
# SRAM origins step in whole rows and whole M4 tracks for the same reason.
set sram_row_grid 2.16

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tile rows and columns
# Channels between tiles are at most 12 um. The four rows are centred in the height, so the two
# legs of the L meet in the channel at the notch. The west legs end at the memory block and the
# southeast leg starts at the east corridor, which keeps the broadcast and pixel wires short.
set tile_master [[ord::get_db] findMaster fie_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set channel 12.0
set row_pitch [snap_down [expr {$tile_height + $channel}] $row_height]
set column_pitch [snap_down [expr {$tile_width + $channel}] $column_grid]
set first_row [snap_down [expr {($height - 3 * $row_pitch - $tile_height) / 2}] $row_height]
set rows [list $first_row [expr {$first_row + $row_pitch}] [expr {$first_row + 2 * $row_pitch}] \
  [expr {$first_row + 3 * $row_pitch}]]

set memory_west 192.0
set corridor_east 408.0
set west_column [snap_down [expr {$memory_west - $column_pitch - $tile_width}] $column_grid]
set east_column [expr {[snap_down $corridor_east $column_grid] + $column_grid}]

if {[lindex $rows 1] + $tile_height > $notch_y || [lindex $rows 2] < $notch_y} {
  error "tile rows [join $rows {, }] do not clear the notch at y = $notch_y"
}
if {$west_column < 0 || $east_column + 2 * $column_pitch + $tile_width > $width} {
  error "tile columns at $west_column and $east_column do not fit the outline"
}

# Tile slots
# Tiles 0 to 7 drain into the lower output SRAM and sit in the lower SW row and the SE leg, tiles
# 8 to 15 in the upper SW row and the NW leg. Consecutive tiles are neighbours wherever the
# memory block allows, because the tile scan chains thread them in index order.
set slots {}
foreach column {0 1} {
  lappend slots [list [expr {$west_column + $column * $column_pitch}] [lindex $rows 0]]
}
foreach row {0 1} columns {{0 1 2} {2 1 0}} {
  foreach column $columns {
    lappend slots [list [expr {$east_column + $column * $column_pitch}] [lindex $rows $row]]
  }
}
foreach column {1 0} {
  lappend slots [list [expr {$west_column + $column * $column_pitch}] [lindex $rows 1]]
}
foreach row {2 3} columns {{0 1 2} {2 1 0}} {
  foreach column $columns {
    lappend slots [list [expr {$west_column + $column * $column_pitch}] [lindex $rows $row]]
  }
}

set tiles [instances_of fie_tile]
if {[llength $tiles] != 16} {
  error "expected 16 fie_tile instances, found [llength $tiles]"
}
foreach tile $tiles {
  if {![regexp {tile[^0-9]*([0-9]+)} [$tile getName] -> index]} {
    error "no tile index in [$tile getName]"
  }
  place_fixed $tile {*}[lindex $slots $index] R0
}

# Window SRAMs
# Two rows of six against the inner corner, frame A above frame B. Each pair puts its even SRAM
# on the west, mirrored, and its odd SRAM on the east, so both face one pin channel. The channel
# is wide enough for the hold buffers of 148 inputs and keeps rows long enough for taps.
set window_master [[ord::get_db] findMaster fakeram_256x64]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set window_height [expr {[$window_master getHeight] / double($dbu)}]
set pin_channel 14.04
set pair_gap 1.944
set window_pair [expr {2 * $window_width + $pin_channel}]
set window_east [snap_down [expr {$notch_x - 0.972}] $column_grid]
set window_top [expr {[lindex $rows 1] + $tile_height - 1.08}]
set frame_gap 2.16
set frame_a_row [snap_down [expr {$window_top - $window_height}] $sram_row_grid]
set frame_b_row [snap_down [expr {$frame_a_row - $frame_gap - $window_height}] $sram_row_grid]
set window_rows [dict create a $frame_a_row b $frame_b_row]

set windows [instances_of fakeram_256x64]
if {[llength $windows] != 12} {
  error "expected 12 fakeram_256x64 instances, found [llength $windows]"
}
foreach sram $windows {
  if {![regexp {pair[^0-9]*([0-2]).*_([ab])_(even|odd)} [$sram getName] -> pair frame side]} {
    error "no frame, pair and side in [$sram getName]"
  }
  set pair_west [expr {$window_east - (3 - $pair) * $window_pair - (2 - $pair) * $pair_gap}]
  if {$side eq "even"} {
    place_fixed $sram [snap_down $pair_west 0.054] [dict get $window_rows $frame] MY
  } else {
    place_fixed $sram [snap_down [expr {$pair_west + $window_width + $pin_channel}] 0.054] \
      [dict get $window_rows $frame] R0
  }
}

# Output SRAMs
# Stacked at the south end of the east corridor with their pins facing west, where the write
# manager and the pixel collection sit.
set output_master [[ord::get_db] findMaster fakeram7_64x256]
set output_width [expr {[$output_master getWidth] / double($dbu)}]
set output_height [expr {[$output_master getHeight] / double($dbu)}]
set output_x [snap_down [expr {$corridor_east - 1.08 - $output_width}] 0.054]
set outputs [instances_of fakeram7_64x256]
if {[llength $outputs] != 2} {
  error "expected 2 fakeram7_64x256 instances, found [llength $outputs]"
}
set output_y [expr {[snap_down [lindex $rows 0] $sram_row_grid] + $sram_row_grid}]
foreach sram $outputs {
  place_fixed $sram $output_x $output_y R0
  set output_y [expr {$output_y + [snap_down [expr {$output_height + 2 * $sram_row_grid}] $sram_row_grid]}]
}

# Routing over the tiles
# Top-level wires cross a tile on M7 only. M5 keeps the pin strips at the tile's south and north edges open.
set pin_depth 1.0
foreach tile $tiles {
  set box [$tile getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set inset [expr {$layer_name eq "M5" ? round($pin_depth * $dbu) : 0}]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + $inset}] \
      [$box xMax] [expr {[$box yMax] - $inset}]
  }
}

# Macro legality
# Every macro must lie inside the L, off the notch, on the site grid and clear of the others.
set macros [concat $tiles $windows $outputs]
set site_step [expr {round(0.054 * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set corner_x [expr {round($notch_x * $dbu)}]
set corner_y [expr {round($notch_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > round($width * $dbu) || [$box yMax] > round($height * $dbu)} {
    error "$name lies outside the die"
  }
  if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
    error "$name lies on the notch"
  }
  if {[$box xMin] % $site_step != 0 || [$box yMin] % $row_step != 0} {
    error "$name at ([$box xMin], [$box yMin]) is off the site grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}

# Taps and keep-outs
# A 1 um halo around every macro keeps rows off its edges. Row pieces too short for a tap are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Report
puts [format "tile rows at %.2f, %.2f, %.2f and %.2f um, west and east columns at %.3f and %.3f um, steps %.3f x %.2f um" \
  {*}$rows $west_column $east_column $column_pitch $row_pitch]
foreach macro $macros {
  set box [$macro getBBox]
  puts [format "%-40s %-16s %8.3f %8.3f %s" [$macro getName] [[$macro getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$macro getOrient]]
}

write_db $results/floorplan.odb
