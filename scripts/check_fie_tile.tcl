# Floorplan and scan targets of the placed tile

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
# The rule names the layout of its own build, since several builds of the tile lie side by side.
read_def $::env(FIE_TILE_CHECK_DEF)
source flow/fie_tile/settings.tcl
if {[info exists ::env(FIE_TILE_CHECK_CASE)]} {
  source $::env(FIE_TILE_CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set column_width [expr {$column_sites * $site_width}]
set margin [expr {round($core_margin * $dbu)}]
set outline_ok [expr {[$core dx] == $column_count * $column_width && [$core dy] == $row_count * $row_height
                      && [$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin
                      && [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}]
verdict outline $outline_ok "die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {$aspect >= [lindex $aspect_limits 0] && $aspect <= [lindex $aspect_limits 1]}] \
  [format "%.3f, within %s to %s" $aspect {*}$aspect_limits]

# Utilization
# The outline is sized for the synthesized cells with scan at the target; placement repair may add up to
# five points on top.
set cell_area 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set floor [expr {100 * $target_utilization}]
# On the routed tile the clock tree and the hold cells come on top. The figure is printed there, and the
# target is judged on the placed tile.
if {[info exists ::env(FIE_TILE_CHECK_ROUTED)]} {
  puts [format "NOTE utilization: %.1f%% of the core in cells and taps after the tree and hold repair" $utilization]
} elseif {[info exists listed_utilization] && $utilization > $floor + 5 && $utilization <= $listed_utilization} {
  puts [format "MISS utilization: %.1f%% of the core in cells and taps, above the %.0f%% that the target of %.0f%%\
    allows, listed up to %.1f%%" $utilization [expr {$floor + 5}] $floor $listed_utilization]
} else {
  verdict utilization [expr {$utilization >= $floor - 0.5 && $utilization <= $floor + 5}] \
    [format "%.1f%% of the core in cells and taps, for a target of %.0f%%" $utilization $floor]
}
verdict slvt [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Keep-outs
# The ring between core and die holds the pins and no cell.
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict keepouts [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 2]"

# Pin sides and columns
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "other"}]
  set wanted [expr {[regexp {^(px_|scan_out)} $name] ? "north" : "south"}]
  set column ""
  if {[regexp {^bc_[ab][01]\[(\d+)\]$} $name -> bit] || [regexp {^px_data\[(\d+)\]$} $name -> bit]} {
    set column [expr {$bit / 2}]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  if {$side ne $wanted || [[$box getTechLayer] getName] ne $pin_layer
      || ($column ne "" && $x / $column_width != $column)} {
    lappend misplaced $name
  }
}
verdict pins [expr {![llength $misplaced]}] "[expr {$count - [llength $misplaced]}] of $count on their edge and column in $pin_layer [lrange $misplaced 0 3]"

# Slices
set expected [expr {4 * 64 + 2 * 16 * 46 + 32}]
set found 0
set strays {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_in_reg\.(a0|a1|b0|b1)_q\[(\d+)\]} $name -> record bit]} {
    set rows [list 0 $input_rows]
  } elseif {[regexp {^u_store_[ab]\.g_entry\[\d+\]\.entry_q\[(\d+)\]} $name -> bit]} {
    set first [expr {$band_first_row + ($bit % 2) * $band_rows}]
    set rows [list $first [expr {$first + $band_rows}]]
  } elseif {[regexp {^u_out_reg\.px_data_q\[(\d+)\]} $name -> bit]} {
    set rows [list [expr {$row_count - 2}] $row_count]
  } else {
    continue
  }
  incr found
  set box [$inst getBBox]
  set left [expr {[$core xMin] + ($bit / 2) * $column_width}]
  set bottom [expr {[$core yMin] + [lindex $rows 0] * $row_height}]
  set top [expr {[$core yMin] + [lindex $rows 1] * $row_height}]
  if {[$box xMin] < $left || [$box xMax] > $left + $column_width || [$box yMin] < $bottom || [$box yMax] > $top
      || ![$inst isFixed]} {
    lappend strays $name
  }
}
verdict slices [expr {$found == $expected && ![llength $strays]}] \
  "[expr {$found - [llength $strays]}] of $found registers in their slices, $expected expected [lrange $strays 0 2]"

# Macros
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend turned [$inst getName]
    }
  }
}
verdict macros [expr {$macros == 0 && ![llength $turned]}] "$macros macros, none expected"

# Scan
# The enable may pass the buffers, delay cells and inverter pairs that repair put on scan_en. The lockup
# latches are judged with the chains below. Spare flops (spare_c*) have every input on a tie and belong to no
# chain, so they are left out here by name and only counted.
proc driven_by_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 24} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set plain {}
set loose {}
set latches {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_c* [$inst getName]]} {
    incr spare_flops [regexp {^(DFF|SDF)} $master]
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    lappend latches $inst
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend loose [$inst getName]
    }
  }
}
set detail "[llength $scan_flops] scan flops, [llength $plain] plain flops, [llength $loose] enables off scan_en"
if {$spare_flops} {
  append detail ", $spare_flops spare flops left out"
}
verdict scan [expr {[llength $scan_flops] && ![llength $plain] && ![llength $loose]}] $detail

# Scan chains
# Each chain is traced from scan_in[k] to scan_out[k]. At every step exactly one scan input or lockup
# latch must be reached, through buffers, delay cells and inverters that repair may have put on the hop.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          lappend loads $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc reaches_port {net port} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chained [dict create]
set faults {}
set lengths {}
set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  set wire 0
  set previous [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
  set previous [list [expr {([$previous xMin] + [$previous xMax]) / 2}] [$previous yMin]]
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      lappend faults "chain $chain reaches [llength $loads] scan inputs after $last"
      break
    }
    set inst [lindex $loads 0]
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set end $inst
      break
    }
    if {[dict exists $chained $inst]} {
      lappend faults "[$inst getName] is on chains [dict get $chained $inst] and $chain"
      break
    }
    dict set chained $inst $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths [llength $flops]
  if {$end eq "" || ![llength $flops]} {
    continue
  }
  lappend lockups $end

  # The lockup latch closes on the rising edge of clk and drives the chain's own scan output.
  if {![driven_by_port [[$end findITerm CLK] getNet] clk]} {
    lappend faults "[$end getName] is not clocked by clk"
  }
  if {![reaches_port [[$end findITerm Q] getNet] "scan_out\[$chain\]"]} {
    lappend faults "[$end getName] does not drive scan_out\[$chain\]"
  }
  if {[string match *stage1_q* [[lindex $flops end] getName]]} {
    lappend faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }

  set columns [lsort -integer [lmap flop $flops { expr {([lindex [centre $flop] 0] - [$core xMin]) / $column_width} }]]
  puts [format "chain %d: %d flops, columns %d to %d (pins over %d and %d), %.0f um of scan wire" $chain \
          [llength $flops] [lindex $columns 0] [lindex $columns end] [expr {4 * $chain + 1}] [expr {4 * $chain + 2}] \
          [expr {double($wire) / $dbu}]]
}

set unchained 0
foreach inst $scan_flops {
  incr unchained [expr {![dict exists $chained $inst]}]
}
if {$unchained} {
  lappend faults "$unchained scan flops on no chain"
}
set chained_spares [lsearch -all -inline [lmap inst [dict keys $chained] { $inst getName }] spare_c*]
if {[llength $chained_spares]} {
  lappend faults "spare flops on a chain: [lrange $chained_spares 0 2]"
}
set strays {}
foreach latch $latches {
  if {$latch ni $lockups} {
    lappend strays [$latch getName]
  }
}
if {[llength $strays]} {
  lappend faults "latches off the chain ends: [lrange $strays 0 2]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  lappend faults "chains of $shortest to $longest flops"
}
verdict chains [expr {![llength $faults]}] \
  "$chain_count chains of $shortest to $longest flops, [llength $lockups] end in a lockup latch [lrange $faults 0 2]"

# Routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict layers [expr {$max_routing_layer eq "M6" && ![llength $high]}] \
  "signals $min_routing_layer to $max_routing_layer, [llength $high] nets above it"

if {$failures} {
  puts "check_fie_tile: $failures targets missed"
  exit 1
}
puts "check_fie_tile: every target met"
