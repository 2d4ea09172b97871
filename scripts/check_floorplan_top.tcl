# Holds the placed mocoa_fie to its floorplan targets (openroad -exit scripts/check_floorplan_top.tcl)

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
read_def $results/placed.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test case may damage the design here.
if {[info exists ::env(MOCOA_FIE_CHECK_CASE)]} {
  source $::env(MOCOA_FIE_CHECK_CASE)
}

# Targets
set outline_width 534.384
set outline_height 255.150
set axi_span {148.392 312.376}
set channel_limit 12.0
set halo 1.0
set pin_room 4.59
set hold_band 2.7
set top_signal_layer 7
set grid_layers {M8 M9}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_list {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Outline
# An L whose notch is exactly the northeast quarter of the bounding box
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [um [$point getX]] [um [$point getY]]]
}
set notch_x [expr {$outline_width / 2}]
set notch_y [expr {$outline_height / 2}]
set expected [list {0.0 0.0} [list $outline_width 0.0] [list $outline_width $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $outline_height] [list 0.0 $outline_height]]
set sorted_corners [lsort -unique [lmap corner $corners {lmap value $corner {format %.3f $value}}]]
set sorted_expected [lsort -unique [lmap corner $expected {lmap value $corner {format %.3f $value}}]]
if {$sorted_corners ne $sorted_expected} {
  fail "outline corners are $corners, expected $expected"
}

# Macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fie_tile"} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "[$inst getName] is not fixed"
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6} {
    fail "[$inst getName] lies on the notch"
  }
}
if {[llength $tiles] != 16 || [llength $srams] != 14} {
  fail "found [llength $tiles] tiles and [llength $srams] SRAMs, expected 16 and 14"
}

# Tile orientation and channels
# Every tile is upright, so it takes the broadcast on its south edge and drains north.
foreach tile $tiles {
  if {[$tile getOrient] ne "R0"} {
    fail "[$tile getName] is [$tile getOrient], expected R0"
  }
}
set widest 0.0
foreach tile $tiles {
  lassign [box_list [$tile getBBox]] x0 y0 x1 y1
  set east ""
  set north ""
  foreach other $tiles {
    lassign [box_list [$other getBBox]] u0 v0 u1 v1
    if {$other eq $tile} {
      continue
    }
    if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1 && ($east eq "" || $u0 - $x1 < $east)} {
      set east [expr {$u0 - $x1}]
    }
    if {$u0 < $x1 && $x0 < $u1 && $v0 >= $y1 && ($north eq "" || $v0 - $y1 < $north)} {
      set north [expr {$v0 - $y1}]
    }
  }
  foreach {side gap} [list east $east north $north] {
    if {$gap eq ""} {
      continue
    }
    # A neighbour further than a tile's own size lies across another block, not a channel.
    if {$gap > 40.0} {
      continue
    }
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_limit + 1e-6} {
      fail "[$tile getName]: channel to the $side is [format %.3f $gap] um"
    }
  }
}
puts "widest tile channel [format %.3f $widest] um"

# SRAM pin edges
# A window SRAM's pins are on its west edge in R0 and on its east edge in MY. In front of every
# pin edge there must be room for the hold buffers, free of other macros.
foreach sram $srams {
  set orient [$sram getOrient]
  lassign [box_list [$sram getBBox]] x0 y0 x1 y1
  if {$orient eq "R0"} {
    set front [list [expr {$x0 - $pin_room}] $y0 $x0 $y1]
  } elseif {$orient eq "MY"} {
    set front [list $x1 $y0 [expr {$x1 + $pin_room}] $y1]
  } else {
    fail "[$sram getName] is $orient, expected R0 or MY"
    continue
  }
  lassign $front f0 g0 f1 g1
  foreach other [concat $tiles $srams] {
    lassign [box_list [$other getBBox]] u0 v0 u1 v1
    if {$other ne $sram && $u0 < $f1 && $f0 < $u1 && $v0 < $g1 && $g0 < $v1} {
      fail "[$other getName] blocks the pin edge of [$sram getName]"
    }
  }
  if {$f0 < 0} {
    fail "the pin edge of [$sram getName] faces the die edge"
  }
}

# Hold rooms
# Every window pin channel and a band along the pins of each output SRAM are kept free of logic by
# soft placement blockages.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [box_list [$blockage getBBox]]
  }
}
proc covered {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 <= $x0 + 1e-3 && $u1 >= $x1 - 1e-3 && $v0 <= $y0 + 1e-3 && $v1 >= $y1 - 1e-3} {
      return 1
    }
  }
  return 0
}
foreach sram $srams {
  lassign [box_list [$sram getBBox]] x0 y0 x1 y1
  if {[[$sram getMaster] getName] eq "fakeram7_64x256"} {
    set room [list [expr {$x0 - $halo - $hold_band}] $y0 $x0 $y1]
  } elseif {[$sram getOrient] eq "MY"} {
    set room [list $x1 $y0 [expr {$x1 + $pin_room}] $y1]
  } else {
    set room [list [expr {$x0 - $pin_room}] $y0 $x0 $y1]
  }
  if {![covered $room $soft_boxes]} {
    fail "the hold room in front of [$sram getName] is open to logic"
  }
}

# Keep-outs
# No row reaches closer than the halo to a macro.
foreach macro [concat $tiles $srams] {
  lassign [box_list [$macro getBBox]] u0 v0 u1 v1
  set inside 0
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] r0 s0 r1 s1
    if {$r0 < $u1 + $halo - 1e-3 && $u0 - $halo + 1e-3 < $r1 && $s0 < $v1 + $halo - 1e-3 && $v0 - $halo + 1e-3 < $s1} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail "$inside rows lie within the halo of [$macro getName]"
  }
}

# Routing over the tiles
# Each tile is covered by routing blockages on M1 to M6.
foreach tile $tiles {
  set covered {}
  lassign [box_list [$tile getBBox]] x0 y0 x1 y1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_list $box] u0 v0 u1 v1
    if {$u0 <= $x0 + 1e-3 && $u1 >= $x1 - 1e-3 && $v0 <= $y0 + 1.5 && $v1 >= $y1 - 1.5} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $covered} {
      fail "[$tile getName] has no routing blockage on $layer"
    }
  }
}

# Pins
set counts [dict create south 0 west 0 other 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_list $box] x0 y0 x1 y1
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal_layer} {
        fail "pin $name is on [$layer getName]"
      }
      if {$y0 < 1e-3} {
        set side south
      } elseif {$x0 < 1e-3} {
        set side west
      } else {
        set side other
      }
      dict incr counts $side
      set on_notch [expr {($x0 >= $notch_x - 1e-3 && abs($y1 - $notch_y) < 1e-3)
        || ($y0 >= $notch_y - 1e-3 && abs($x1 - $notch_x) < 1e-3)}]
      if {$on_notch} {
        fail "pin $name at ([format %.3f $x0], [format %.3f $y0]) is on the notch edge"
      } elseif {$side eq "other"} {
        fail "pin $name at ([format %.3f $x0], [format %.3f $y0]) is on neither the south nor the west edge"
      } elseif {[regexp {^(axi_|clk$|rst_n$)} $name]} {
        if {$side ne "south" || $x0 < [lindex $axi_span 0] || $x1 > [lindex $axi_span 1]} {
          fail "pin $name is not on the south edge between [join $axi_span { and }] um"
        }
      } elseif {$side ne "west"} {
        fail "pin $name is not on the west edge"
      }
    }
  }
}
puts "pins: [dict get $counts south] south, [dict get $counts west] west, [dict get $counts other] elsewhere"

# Signal wires
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} {
      fail "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Power grid
# The top straps and the supply pins are on M8 and M9.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer $grid_layers {
    if {$layer ni $layers} {
      fail "$net_name has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne [lindex $grid_layers end]} {
    fail "$net_name pins are on [lsort -unique $pin_layers]"
  }
}

# Scan chains
# Chain k runs from scan_in[k] to scan_out[k] through scan flops of one clock, passing only buffers and
# inverters between them. Chains 0 to 4 share the clk flops evenly, chain 5 holds the pclk flops, every
# scan flop sits in exactly one chain, and no chain ends on the first stage of a synchronizer. Where the
# build's settings retime the top's chains, chains 0 to 4 start or end in one plain flop on clk beside the
# port.
set retime_scan_inputs 0
set retime_scan_outputs 0
if {[info exists ::env(MOCOA_FIE_GRADE_SETTINGS)]} {
  source $::env(MOCOA_FIE_GRADE_SETTINGS)
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc next_scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$port in [$current getBTerms]} {
      return 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[is_repeater [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The flop on clk whose D is the one load of the net, or nothing
proc retime_flop {net} {
  set loads [chain_loads $net]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set flop [[lindex $loads 0] getInst]
  if {![string match DFFHQN* [[$flop getMaster] getName]] || [clock_port [[$flop findITerm CLK] getNet]] ne "clk"} {
    return ""
  }
  return $flop
}

set chained [dict create]
set lengths {}
foreach chain {0 1 2 3 4 5} {
  set clock [expr {$chain < 5 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$chain < 5 && $retime_scan_inputs} {
    set flop [retime_flop $net]
    if {$flop eq ""} {
      fail "scan chain $chain does not start in a retiming flop"
    } else {
      set net [[$flop findITerm QN] getNet]
    }
  }
  set length 0
  set last ""
  while {1} {
    set flops [next_scan_inputs $net]
    if {[llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    if {[dict exists $chained [$last getName]]} {
      fail "scan chain $chain runs into [$last getName] a second time"
      break
    }
    dict set chained [$last getName] $chain
    if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} {
      fail "scan chain $chain takes [$last getName], which is not on $clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {[llength $flops] > 1} {
    fail "scan chain $chain forks after $length flops"
  }
  if {$chain < 5 && $retime_scan_outputs && $last ne ""} {
    # The last scan flop also drives logic, so the retiming flop is the one load on D that reaches the port.
    set flop ""
    foreach load [chain_loads $net] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match DFFHQN* [[$inst getMaster] getName]]
          && [clock_port [[$inst findITerm CLK] getNet]] eq "clk"
          && [reaches_port [[$inst findITerm QN] getNet] [$block findBTerm "scan_out\[$chain\]"]]} {
        set flop $inst
      }
    }
    if {$flop eq ""} {
      fail "scan chain $chain does not end in a retiming flop"
    } else {
      set net [[$flop findITerm QN] getNet]
    }
  }
  if {$last eq "" || ![reaches_port $net [$block findBTerm "scan_out\[$chain\]"]]} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } elseif {[string match *stage1_q* [$last getName]]} {
    fail "scan chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $chained] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are in no chain"
}
set clk_lengths [lrange $lengths 0 4]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {[info exists listed_chain_spread] && $spread > 2 && $spread <= $listed_chain_spread} {
  puts "MISS clk chains are uneven: [join $clk_lengths {, }] flops, listed up to $listed_chain_spread apart"
} elseif {$spread > 2} {
  fail "clk chains are uneven: [join $clk_lengths {, }] flops"
}
puts "scan chains: [join $lengths {, }] flops"

# Tile chains
# Tile chain k runs from scan_in[6+k] through tiles 0 to 15 in index order to scan_out[6+k], passing only
# buffers and inverters, and flops on clk where it is retimed. It must end in such a flop after tile 15.
set tile_at [dict create]
foreach tile $tiles {
  if {[regexp {tile[^0-9]*([0-9]+)} [$tile getName] -> index]} {
    dict set tile_at $index $tile
  }
}
set retime_counts {}
for {set k 0} {$k < 8} {incr k} {
  set port_index [expr {6 + $k}]
  set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  set flops 0
  set threaded 1
  for {set index 0} {$index < 16} {incr index} {
    set tile [dict get $tile_at $index]
    set flop [retime_flop $net]
    if {$flop ne "" && $index > 0} {
      incr flops
      set net [[$flop findITerm QN] getNet]
    }
    if {[chain_loads $net] ne [list [$tile findITerm "scan_in\[$k\]"]]} {
      fail "tile chain $k does not run into [$tile getName] alone"
      set threaded 0
      break
    }
    set net [[$tile findITerm "scan_out\[$k\]"] getNet]
  }
  if {!$threaded} {
    continue
  }
  set end [retime_flop $net]
  if {$end eq ""} {
    fail "tile chain $k does not end in a flop on clk after tile 15"
  } elseif {![reaches_port [[$end findITerm QN] getNet] [$block findBTerm "scan_out\[$port_index\]"]]} {
    fail "tile chain $k does not reach scan_out\[$port_index\] from [$end getName]"
  } else {
    lappend retime_counts [expr {$flops + 1}]
  }
}
puts "scan tile chains: [llength $retime_counts] of 8 through 16 tiles, retimed by [join $retime_counts {, }] flops"

# Utilization
set cell_count 0
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] r0 s0 r1 s1
  set row_area [expr {$row_area + ($r1 - $r0) * ($s1 - $s0)}]
}
puts [format "cells %d, %.0f um2 in %.0f um2 of rows, %.1f%%" $cell_count $cell_area $row_area \
  [expr {100 * $cell_area / $row_area}]]

if {$failures > 0} {
  error "$failures floorplan targets missed"
}
puts "floorplan targets met"
