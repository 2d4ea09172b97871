# ECO of the routed top: the target netlist of the patched RTL is brought into the released layout. New cells
# are placed in the free space beside their logic, every released cell is held in place, the new flops join
# the scan chains, and the changed nets are routed incrementally.

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $::env(ECO_START_DB)
source flow/mocoa_fie/libraries.tcl
source tools/eco_hooks.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port that a net comes from, through buffers and inverters; a clock gate on the way makes it gated.
proc clock_root {net} {
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list {} $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list {} $gated]
    }
  }
  list [[lindex [$net getBTerms] 0] getName] $gated
}

# Released cells
# Every released cell but fill is locked for the ECO, so that only new cells are placed. Fill may give way.
set released [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [center_of $inst]
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [dict size $released] released cells, [llength $locked] locked"

# Netlist
# The routing settings are those of the released top's global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
eco_open_edits
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend new_flops $inst
    }
  }
}
set removed_places {}
set removed_names {}
dict for {name place} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_places $place
    lappend removed_names $name
  }
}
set out [open $reports/eco_removed.txt w]
puts $out [join [lsort $removed_names] \n]
close $out
puts "eco: $changed_nets nets with other pins, [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed_places] removed"

# Placement of the new cells
# The netlist step puts each new cell beside its logic, which for the hole count is the channel between the
# first two tile rows, the busiest routing of the top. The hole count's cells go instead to the free strip
# along the south edge below the tiles and the output SRAM: those of clk beside the wdata pin registers, those
# of pclk below tile 1, under the APB registers. The new read multiplexer of PRDATA takes the place of the
# cells that it replaces. A cell belongs to the box of the registers that it feeds, and is placed in it by the
# pins on its nets; the legalizer then takes it to the nearest free site, with every released cell locked.
proc feeds_register {inst pattern through} {
  set seen [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set sink [$load getInst]
          if {[dict exists $seen [$sink getName]]} {
            continue
          }
          dict set seen [$sink getName] 1
          if {[string match $pattern [$sink getName]]} {
            return 1
          }
          if {[regexp $through [$sink getName]] && ![regexp {^(SDFH|DFF|DLL|ICG)} [[$sink getMaster] getName]]} {
            lappend next $sink
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set patterns [dict create \
  clk {u_holes.beat_holes_q* u_holes.count_q* u_holes.last_q* u_holes.req_q* u_holes.u_ack_sync.* \
    u_holes.u_presetn_sync.*} \
  pclk {u_holes.holes_q* u_holes.ack_q* u_holes.u_req_sync.*} \
  apb {u_apb_regs.*}]

# The read multiplexer replaces the cells that the netlist step removed, so it takes their place: the middle
# 80% of their spread, east of the junction of the tile channel and the gap beside tile 1.
proc middle_span {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  list [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count - 1 - $count / 10}]]
}
set removed_x {}
set removed_y {}
foreach place $removed_places {
  lappend removed_x [lindex $place 0]
  lappend removed_y [lindex $place 1]
}
lassign [middle_span $removed_x] apb_x0 apb_x1
lassign [middle_span $removed_y] apb_y0 apb_y1
set boxes [dict create clk {292.0 0.5 340.0 11.4} pclk {95.0 0.5 140.0 11.4} \
  apb [list [expr {double($apb_x0) / $dbu}] [expr {double($apb_y0) / $dbu}] [expr {double($apb_x1) / $dbu}] \
    [expr {double($apb_y1) / $dbu}]]]
set clusters [dict create clk {} pclk {} apb {}]
foreach inst $new_cells {
  set name [$inst getName]
  dict for {domain domain_patterns} $patterns {
    set member 0
    foreach pattern $domain_patterns {
      set through [expr {$domain eq "apb" ? {.} : {^eco_cell_}}]
      if {[string match $pattern $name] || ([regexp {^eco_cell_} $name] && [feeds_register $inst $pattern $through])} {
        set member 1
        break
      }
    }
    if {$member} {
      dict lappend clusters $domain $inst
      break
    }
  }
}
# The netlist step's own cells (inverters that mend a polarity) join the cluster that most of the new cells
# on their nets belong to.
set cluster_of [dict create]
dict for {domain cells} $clusters {
  foreach inst $cells {
    dict set cluster_of [$inst getName] $domain
  }
}
for {set round 0} {$round < 6} {incr round} {
  set joined 0
  foreach inst $new_cells {
    if {[dict exists $cluster_of [$inst getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $cluster_of $name]} {
          dict incr votes [dict get $cluster_of $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set cluster_of [$inst getName] $domain
    dict lappend clusters $domain $inst
    incr joined
  }
  if {$joined == 0} {
    break
  }
}

remove_fillers

# Each cell starts at the middle of its box and is then drawn, thirty times over, to the mean place of the
# pins on its nets (clock, scan enable and nets of over 24 pins left out), held inside its box.
set box_of [dict create]
set place [dict create]
dict for {domain cells} $clusters {
  if {[llength $cells] == 0} {
    error "eco: no new cell serves $domain"
  }
  lassign [dict get $boxes $domain] x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]]
  foreach inst $cells {
    dict set box_of [$inst getName] $box
    dict set place [$inst getName] [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
      [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  }
  puts "eco: [llength $cells] cells of $domain placed in [dict get $boxes $domain]"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
for {set round 0} {$round < 30} {incr round} {
  dict for {name box} $box_of {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable_net} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $place [$cell getName]]} {
          lassign [dict get $place [$cell getName]] x y
        } else {
          lassign [center_of $cell] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    lassign $box bx0 by0 bx1 by1
    set x [expr {min(max(round($sum_x / $count), $bx0), $bx1)}]
    set y [expr {min(max(round($sum_y / $count), $by0), $by1)}]
    dict set place $name [list $x $y]
  }
}
dict for {name spot} $place {
  set inst [$block findInst $name]
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Clocks of the new flops
# The netlist step hangs each new flop on a nearby net of its clock, which may be the net of a tile's, an
# SRAM's or the port registers' clock. Those nets are balanced to other latencies, so every new flop goes onto
# the nearest ungated leaf of the register tree of its clock, with at most four new flops on one leaf.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  # A leaf of the register tree drives flops and no further buffer. Some buffers named as leaves feed others
  # since the top's clock feed stage, and their nets arrive up to 150 ps early. The port registers', tiles' and
  # SRAMs' own nets are balanced to other latencies and are not named as leaves.
  set flops 0
  set buffers 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      incr buffers
    }
  }
  if {$flops == 0 || $buffers > 0} {
    continue
  }
  lassign [clock_root $net] port gated
  if {$port ne "" && !$gated} {
    dict lappend leaves $port [list [center_of $inst] $net]
  }
}
set moved_clocks 0
set taken [dict create]
foreach flop $new_flops {
  set pin [$flop findITerm CLK]
  lassign [clock_root [$pin getNet]] port gated
  if {$port eq "" || $gated} {
    error "eco: new flop [$flop getName] is not on a free-running clock"
  }
  set here [center_of $flop]
  set best {}
  foreach leaf [dict get $leaves $port] {
    set net [lindex $leaf 1]
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} {
      continue
    }
    set span [distance $here [lindex $leaf 0]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  dict incr taken [[lindex $best 1] getName]
  if {[lindex $best 1] ne [$pin getNet]} {
    $pin disconnect
    $pin connect [lindex $best 1]
    incr moved_clocks
  }
}
puts "eco: $moved_clocks new flops moved to a register leaf, at most four to a leaf"

# Scan enables of the new flops
# The netlist step puts the new flops' SE pins on one net of the scan enable tree, whose slew then breaks
# the limit. Each goes instead onto the SE net of the nearest released scan flop, at most four new ones to a
# net, as the tree's leaves were sized for their own loads.
set enable_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend enable_nets [list [center_of $inst] [[$inst findITerm SE] getNet]]
  }
}
set enable_taken [dict create]
foreach flop $new_flops {
  set here [center_of $flop]
  set best {}
  foreach entry $enable_nets {
    set net [lindex $entry 1]
    if {[dict exists $enable_taken [$net getName]] && [dict get $enable_taken [$net getName]] >= 4} {
      continue
    }
    set span [distance $here [lindex $entry 0]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  set net [lindex $best 1]
  dict incr enable_taken [$net getName]
  set pin [$flop findITerm SE]
  $pin disconnect
  $pin connect $net
}
puts "eco: [llength $new_flops] new flops' scan enables on [dict size $enable_taken] nets of the released tree"

# Scan chains
# The new flops of each clock join one chain as a run, between two released flops on one leaf that lie
# nearest to them, in nearest-neighbour order from the first of the two.
set stitched 0
foreach port {clk pclk} {
  set flops {}
  foreach flop $new_flops {
    if {[lindex [clock_root [[$flop findITerm CLK] getNet]] 0] eq $port} {
      lappend flops $flop
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center_of $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]

  set best {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_net [[$inst findITerm SI] getNet]
    set driver [$scan_net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set launch [$driver getInst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne [[$launch findITerm CLK] getNet] || [lindex [clock_root $leaf] 0] ne $port} {
      continue
    }
    set span [distance $middle [center_of $inst]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $launch $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no hop on one $port leaf to take the new flops"
  }
  lassign $best span launch capture

  set order {}
  set here [center_of $launch]
  set left $flops
  while {[llength $left]} {
    set nearest 0
    for {set k 1} {$k < [llength $left]} {incr k} {
      if {[distance $here [center_of [lindex $left $k]]] < [distance $here [center_of [lindex $left $nearest]]]} {
        set nearest $k
      }
    }
    set flop [lindex $left $nearest]
    lappend order $flop
    set here [center_of $flop]
    set left [lreplace $left $nearest $nearest]
  }

  set previous [[$capture findITerm SI] getNet]
  [$capture findITerm SI] disconnect
  foreach flop $order {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    incr stitched
  }
  [$capture findITerm SI] connect $previous
  puts "eco: $port chain takes [llength $order] new flops between [$launch getName] and [$capture getName]"
}

# Place and route the changes
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
set figures [eco_finish_edits $route_options $platform/rcx_patterns.rules]
puts "eco: edits placed and routed: $figures"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

set out [open $reports/eco_cells.txt w]
foreach inst $new_cells {
  lassign [center_of $inst] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $out
write_db $results/eco_routed.odb
