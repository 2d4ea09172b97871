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

# Grids
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
# Tile origins step in whole sites and whole M5 tracks, so the tiles' pins land on the top's tracks.
set column_grid 0.432
# SRAM origins step in whole rows and whole M4 tracks for the same reason.
set sram_row_grid 2.16

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [size_of fie_tile] tile_width tile_height
lassign [size_of fakeram_256x64] window_width window_height
lassign [size_of fakeram7_64x256] output_width output_height

# Spacing, in um
set channel 11.88
set halo 1.0
# West pins, their jogs to the channels and their buffers
set west_margin 4.32
set east_margin 1.0
# SRAM backs face the SW leg and each other across two halos.
set leg_gap 2.16
set back_gap 2.16
# Hold cells of the 148 inputs that face a pair's channel, five each
set pin_channel 4.59
# Collector and write manager, with a band of hold cells along the output SRAM pins
set corridor_strip 12.204
set hold_band 2.7

# Tile rows
# Each row has a broadcast channel below it and a pixel channel above it, the die edges included.
set row_pitch [snap_down [expr {$tile_height + $channel}] $row_height]
set rows {}
foreach row {0 1 2 3} {
  lappend rows [expr {$channel + $row * $row_pitch}]
}
# The height is an odd number of rows, so that the notch edge falls in the middle of a row. A row
# ending exactly on that edge would lose the rail along it.
set height [snap_up [expr {[lindex $rows 3] + $tile_height + $channel}] $row_height]
if {round($height / $row_height) % 2 == 0} {
  set height [expr {$height + $row_height}]
}

# Columns, west to east along the south edge
set column_pitch [snap_down [expr {$tile_width + $channel}] $column_grid]
set west_columns [list $west_margin [expr {$west_margin + $column_pitch}] [expr {$west_margin + 2 * $column_pitch}]]
set southwest_east [expr {[lindex $west_columns 1] + $tile_width}]
set window_west [snap_up [expr {$southwest_east + $leg_gap}] $site_width]
set window_columns {}
set x $window_west
foreach pair {0 1 2} {
  set odd_x [snap_up [expr {$x + $window_width + $pin_channel}] $site_width]
  lappend window_columns [list $x $odd_x]
  set x [snap_up [expr {$odd_x + $window_width + $back_gap}] $site_width]
}
set window_east [expr {$odd_x + $window_width}]
set output_x [snap_up [expr {$window_east + $corridor_strip}] $site_width]
set east_column [snap_up [expr {$output_x + $output_width + 2 * $halo}] $column_grid]
set east_columns [list $east_column [expr {$east_column + $column_pitch}] [expr {$east_column + 2 * $column_pitch}]]
set width [snap_up [expr {[lindex $east_columns 2] + $tile_width + $east_margin}] [expr {2 * $site_width}]]

# Outline
# The northeast quarter of the bounding box belongs to the display compositor's scaler.
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set north_corridor [expr {$notch_x - [lindex $west_columns 2] - $tile_width}]
if {[lindex $rows 1] + $tile_height > $notch_y || [lindex $rows 2] < $notch_y} {
  error "the notch edge at y = $notch_y leaves the channel between the second and third tile rows"
}
if {$north_corridor < $channel} {
  error "the north corridor is [format %.3f $north_corridor] um wide"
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

# Tile slots
# Tiles 0 to 7 drain into the lower output SRAM and sit in the lower SW row and the SE leg, tiles
# 8 to 15 in the upper SW row and the NW leg. Consecutive tiles are neighbours wherever the
# memory block allows, because the tile scan chains thread them in index order.
set slots {}
foreach column {0 1} {
  lappend slots [list [lindex $west_columns $column] [lindex $rows 0]]
}
foreach row {0 1} columns {{0 1 2} {2 1 0}} {
  foreach column $columns {
    lappend slots [list [lindex $east_columns $column] [lindex $rows $row]]
  }
}
foreach column {1 0} {
  lappend slots [list [lindex $west_columns $column] [lindex $rows 1]]
}
foreach row {2 3} columns {{0 1 2} {2 1 0}} {
  foreach column $columns {
    lappend slots [list [lindex $west_columns $column] [lindex $rows $row]]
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
# Frame B stands below the channel between the two lower tile rows and frame A above it, so that
# the channel runs on through the memory block as a street for the group mux and the broadcast.
# Each pair mirrors its even SRAM, so that both pin edges face one channel for the hold buffers,
# and the pairs stand back to back.
set street_bottom [expr {[lindex $rows 0] + $tile_height}]
set street_top [lindex $rows 1]
set window_rows [dict create \
  b [snap_down [expr {$street_bottom - $window_height}] $sram_row_grid] \
  a [snap_up $street_top $sram_row_grid]]
if {[dict get $window_rows a] + $window_height > [lindex $rows 1] + $tile_height} {
  error "frame A SRAMs reach above the second tile row"
}

set windows [instances_of fakeram_256x64]
if {[llength $windows] != 12} {
  error "expected 12 fakeram_256x64 instances, found [llength $windows]"
}
foreach sram $windows {
  if {![regexp {pair[^0-9]*([0-2]).*_([ab])_(even|odd)} [$sram getName] -> pair frame side]} {
    error "no frame, pair and side in [$sram getName]"
  }
  lassign [lindex $window_columns $pair] even_x odd_x
  if {$side eq "even"} {
    place_fixed $sram $even_x [dict get $window_rows $frame] MY
  } else {
    place_fixed $sram $odd_x [dict get $window_rows $frame] R0
  }
}

# Output SRAMs
# One on each side of the street, pins facing west to the collector and the write manager, backs
# against the SE leg. SRAM 0 takes tiles 0 to 7 and stands nearer the SE leg's lower row.
set outputs [instances_of fakeram7_64x256]
if {[llength $outputs] != 2} {
  error "expected 2 fakeram7_64x256 instances, found [llength $outputs]"
}
set output_rows [list [snap_down [expr {$street_bottom - $output_height}] $sram_row_grid] \
  [snap_up $street_top $sram_row_grid]]
if {[lindex $output_rows 0] < $channel + $halo || [lindex $output_rows 1] + $output_height > $notch_y} {
  error "output SRAMs at y = [join $output_rows {, }] do not fit the corridor"
}
foreach sram $outputs y $output_rows {
  place_fixed $sram $output_x $y R0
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
set site_step [expr {round($site_width * $dbu)}]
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

# Channel blockages
# The tile channels carry the broadcast and the pixel wires. Soft blockages keep the placer's logic
# out of them, so that it settles in the memory block and the corridors, while repair can still put
# buffers on the long wires there.
set southwest_box [list $west_margin 0 [expr {$southwest_east + $halo}] $notch_y]
set southeast_box [list [expr {$east_column - $halo}] 0 $width $notch_y]
set northwest_box [list $west_margin $notch_y [expr {[lindex $west_columns 2] + $tile_width + $halo}] $height]
foreach box [list $southwest_box $southeast_box $northwest_box] {
  create_blockage -region $box -soft
}

# Hold rooms
# Every SRAM input needs about 50 ps of hold, a few delay cells each. The pin channels of the window
# pairs and a band along the pin edges of the output SRAMs are kept free of logic for them.
dict for {frame y} $window_rows {
  foreach columns $window_columns {
    lassign $columns even_x odd_x
    create_blockage -region [list [expr {$even_x + $window_width}] $y $odd_x [expr {$y + $window_height}]] -soft
  }
}
foreach y $output_rows {
  create_blockage -region [list [expr {$output_x - $halo - $hold_band}] $y $output_x [expr {$y + $output_height}]] -soft
}

# Taps and keep-outs
# A 1 um halo around every macro keeps rows off its edges. Row pieces too short for a tap are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Report
puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]
puts [format "tile rows at %.2f, %.2f, %.2f and %.2f um, steps %.3f x %.2f um" {*}$rows $column_pitch $row_pitch]
puts [format "west columns at %.3f, %.3f and %.3f um, east columns at %.3f, %.3f and %.3f um" \
  {*}$west_columns {*}$east_columns]
puts [format "window SRAMs from x = %.3f to %.3f um, output SRAMs at x = %.3f um, north corridor %.3f um wide" \
  $window_west $window_east $output_x $north_corridor]
puts [format "west margin %.3f um, east margin %.3f um" $west_margin [expr {$width - [lindex $east_columns 2] - $tile_width}]]
foreach macro $macros {
  set box [$macro getBBox]
  puts [format "%-40s %-16s %8.3f %8.3f %s" [$macro getName] [[$macro getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$macro getOrient]]
}

write_db $results/floorplan.odb
