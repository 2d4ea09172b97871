# Scan chains of the top in clock-leaf order
# Placement stitched the chains by location, before any tree. Once the tree is built, the flops of each clock
# are taken again leaf by leaf, so that a hop joins two flops on one leaf net and needs no hold cell. The
# leaves are taken along a serpentine over 20 um bands, the flops of a leaf by nearest neighbour, and the
# order is cut into chains of the same lengths as before. Where a hop leaves one leaf for another, a lockup
# latch on the launching flop's leaf holds the bit until the falling edge.

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that a clock net comes from, through buffers and clock gates
proc scan_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# The pin that a scan input's chain reaches first, through the port's buffers
proc scan_first_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "$name reaches [llength $loads] pins"
    }
    set pin [lindex $loads 0]
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    # A chain that starts with a retiming flop beside its port is stitched from that flop.
    if {[string match scan_in_retime_top_* [[$pin getInst] getName]]} {
      set net [[[$pin getInst] findITerm QN] getNet]
      continue
    }
    set net [[[$pin getInst] findITerm Y] getNet]
  }
}

# The pin or port that takes a chain's last bit towards a scan output, through the port's buffers. A
# buffer that also drives other loads, such as a repair buffer on the last flop's output, is not the
# port's: the walk stops below it.
proc scan_last_pin {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set load $port
  set net [$port getNet]
  while 1 {
    set inst [[$net getFirstOutput] getInst]
    # A chain that ends in a retiming flop beside its port is stitched to that flop.
    if {[string match scan_out_retime_top_* [$inst getName]]} {
      return [$inst findITerm D]
    }
    set sinks [expr {[llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {![string match BUF* [[$inst getMaster] getName]] || $sinks > 0} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

proc restitch_scan_chains {latch_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaves of each clock
  set leaves [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      dict with leaves {
        dict lappend [scan_clock_port $net] $net $inst
      }
    }
  }

  # Chain ends, then every scan input free
  set starts {}
  set ends {}
  for {set chain 0} {$chain < 6} {incr chain} {
    lappend starts [[scan_first_pin "scan_in\[$chain\]"] getNet]
    lappend ends [scan_last_pin "scan_out\[$chain\]"]
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }

  set latches 0
  set latch_master [[ord::get_db] findMaster $latch_master]
  foreach {port first count} {clk 0 5 pclk 5 1} {
    # Leaves along the serpentine, by the mean place of their flops
    set keys {}
    dict for {net flops} [dict get $leaves $port] {
      set xs [lmap flop $flops {lindex [scan_center $flop] 0}]
      set ys [lmap flop $flops {lindex [scan_center $flop] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set band [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / (20 * $dbu)}]
      lappend keys [list $band [expr {$band % 2 ? -$x : $x}] $net]
    }
    set order {}
    set last ""
    foreach key [lsort -integer -index 0 [lsort -real -index 1 $keys]] {
      set rest [dict get $leaves $port [lindex $key 2]]
      if {$last eq ""} {
        set last [lindex $rest 0]
      }
      while {[llength $rest]} {
        lassign [scan_center $last] x0 y0
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $rest]} {incr i} {
          lassign [scan_center [lindex $rest $i]] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set last [lindex $rest $best]
        lappend order $last
        set rest [lreplace $rest $best $best]
      }
    }

    # A synchronizer's first stage must feed its second stage alone, so no lockup latch may follow it: the
    # second stage is taken right after the first, on whatever leaf it is.
    foreach flop $order {
      if {[string match *stage1_q* [$flop getName]]} {
        set partner [$block findInst [string map {stage1_q stage2_q} [$flop getName]]]
        set at [lsearch -exact $order $partner]
        if {$partner eq "NULL" || $at < 0} {
          error "no second stage on the chains for [$flop getName]"
        }
        set order [lreplace $order $at $at]
        set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $partner]
      }
    }

    set size [expr {([llength $order] + $count - 1) / $count}]
    for {set k 0} {$k < $count} {incr k} {
      set chain [expr {$first + $k}]
      set flops [lrange $order [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      # A chain must not end on the first stage of a synchronizer, whose output only the second stage reads.
      if {[string match *stage1_q* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
      }
      set end [lindex $ends $chain]
      set previous [lindex $starts $chain]
      set previous_clock ""
      foreach flop $flops {
        set clock [[$flop findITerm CLK] getNet]
        if {$previous_clock ne "" && $clock ne $previous_clock
            && ![string match *stage1_q* [[[$previous getFirstOutput] getInst] getName]]} {
          set launch [[$previous getFirstOutput] getInst]
          set latch [odb::dbInst_create $block $latch_master scan_lockup_[incr latches]]
          [$latch findITerm CLK] connect $previous_clock
          [$latch findITerm D] connect $previous
          set previous [odb::dbNet_create $block scan_lockup_${latches}_q]
          [$latch findITerm Q] connect $previous
          $latch setLocation {*}[$launch getLocation]
          $latch setPlacementStatus PLACED
        }
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        set previous_clock $clock
      }
      $end disconnect
      $end connect $previous
      puts "scan chain $chain: [llength $flops] flops"
    }
  }

  # Buffers that drove the old hops alone now drive nothing.
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
      }
    }
    incr total $removed
  }
  puts "scan order: $latches lockup latches, $total idle buffers removed"
}
