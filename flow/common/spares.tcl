# Spare clusters and REVISION tie pairs, sourced at the end of a level's clock tree stage

source $::env(SPARE_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[$block getName] eq "mocoa_fie"}]

# Clusters
# Every cell of cluster NN starts at the NNth site of the plan, and the legalizer spreads them.
set spares {}
set clusters {}
set number 0
foreach site $spare_sites {
  incr number
  set prefix [format spare_c%02d $number]
  set x [expr {round([lindex $site 0] * $dbu)}]
  set y [expr {round([lindex $site 1] * $dbu)}]
  set cells {}
  foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $kind $inst
      lappend spares $inst
    }
  }
  lappend clusters $prefix [list $x $y] $cells
}

# Cluster ties
# The second input of a nand2 and the last input of an aoi, oai or ao22 gate take the cluster's tiehi. Every
# other input takes its tielo, the flops' CLK, D, SI and SE included.
set high_pins {nand2 B aoi21 A2 oai21 A2 aoi22 B2 oai22 B2 ao22 B2}
set kept_nets {}
foreach {prefix site cells} $clusters {
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high
  lappend kept_nets $low $high
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $high_pins $kind] && [[$iterm getMTerm] getName] eq [dict get $high_pins $kind]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
}
puts "spares: [llength $spares] cells in [expr {[llength $clusters] / 3}] clusters"

# REVISION tie pairs
# Synthesis put the tie of each bit's value on the read multiplexer. The other tie and the keeper are added
# here, and the three abut in a free gap of a row near the cluster nearest the multiplexer, which keeps them
# off the busy channel where the multiplexer lies. They are made FIRM, so that the legalizer of this and the
# later stages keeps them abutting.
set revision_cells {}
if {$top} {
  set ties {}
  set sum_x 0
  set sum_y 0
  set loads 0
  for {set bit 0} {$bit < 24} {incr bit} {
    set high_tie [$block findInst u_revision.hi_$bit]
    set low_tie [$block findInst u_revision.lo_$bit]
    if {($high_tie eq "NULL") == ($low_tie eq "NULL")} {
      error "spares: REVISION bit $bit needs exactly one tie from synthesis"
    }
    set used [expr {$high_tie ne "NULL" ? "hi" : "lo"}]
    set tie [expr {$high_tie ne "NULL" ? $high_tie : $low_tie}]
    set net [[$tie findITerm [expr {$used eq "hi" ? "H" : "L"}]] getNet]
    if {$net eq "NULL"} {
      error "spares: u_revision.${used}_$bit drives nothing"
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$iterm getInst] ne $tie} {
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    lappend ties $bit $used $tie $net
  }
  set mux_x [expr {$sum_x / $loads}]
  set mux_y [expr {$sum_y / $loads}]

  # Nearest cluster
  set nearest {}
  foreach {prefix site cells} $clusters {
    lassign $site x y
    set span [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$nearest eq "" || $span < [lindex $nearest 0]} {
      set nearest [list $span $prefix $x $y]
    }
  }
  lassign $nearest span revision_cluster site_x site_y
  puts [format "spares: read multiplexer at %.1f %.1f um, REVISION ties at the site of %s, %.1f um away" \
    [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}] $revision_cluster [expr {double($span) / $dbu}]]

  # Taken places within 20 um of the site
  # The new spares are left out, since the legalizer moves them. So are the value ties, which move here.
  set window [expr {round(20 * $dbu)}]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [regexp {^(spare_c|u_revision\.)} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $site_x - $window && [$box xMin] < $site_x + $window &&
        [$box yMax] > $site_y - $window && [$box yMin] < $site_y + $window} {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The free gap of a row within 10 um of the site (or a grade's spare_gap_reach) that holds the width and
  # lies nearest to it
  proc spare_free_spot {width} {
    global block occupied site_x site_y dbu spare_gap_reach
    set reach [expr {round([expr {[info exists spare_gap_reach] ? $spare_gap_reach : 10}] * $dbu)}]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y [$box yMin]
      if {abs($row_y - $site_y) > $reach} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_x0 [$box xMin]
      set taken {}
      foreach cell $occupied {
        lassign $cell x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > $row_y} {
          lappend taken [list $x0 $x1]
        }
      }
      lappend taken [list [expr {min([$box xMax], $site_x + $reach)}] [$box xMax]]
      set start [expr {max($row_x0, $site_x - $reach)}]
      foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval x0 x1
        set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {min($x0, $site_x + $reach, [$box xMax])}]
        if {$end - $start >= $width} {
          set spot [expr {min(max($site_x, $start), $end - $width)}]
          set spot [expr {$row_x0 + (($spot - $row_x0) / $site_width) * $site_width}]
          if {$spot < $start} {
            incr spot $site_width
          }
          set distance [expr {abs($spot - $site_x) + abs($row_y - $site_y)}]
          if {$spot + $width <= $end && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $spot $row_y [$row getOrient]]
          }
        }
        set start [expr {max($start, $x1)}]
      }
    }
    if {$best eq ""} {
      error "spares: no free gap of $width units within [expr {$reach / $dbu}] um of the site"
    }
    lrange $best 1 end
  }

  # Value tie, other tie and keeper of each bit
  foreach {bit used tie net} $ties {
    set other [expr {$used eq "hi" ? "lo" : "hi"}]
    $net rename u_revision.value_${used}_$bit
    set pair [odb::dbInst_create $block [$db findMaster [expr {$used eq "hi" ? "TIELOx1_ASAP7_75t_R" : \
      "TIEHIx1_ASAP7_75t_R"}]] u_revision.${other}_$bit]
    set pair_net [odb::dbNet_create $block u_revision.value_${other}_$bit]
    [$pair findITerm [expr {$used eq "hi" ? "L" : "H"}]] connect $pair_net
    set keeper [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] u_revision.keep_$bit]
    [$keeper findITerm A] connect [$block findNet u_revision.value_hi_$bit]
    [$keeper findITerm B] connect [$block findNet u_revision.value_lo_$bit]
    lappend kept_nets $net $pair_net

    set group [list $tie $pair $keeper]
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_free_spot $width] spot row_y orient
    foreach inst $group {
      $inst setOrient $orient
      $inst setLocation $spot $row_y
      $inst setPlacementStatus FIRM
      incr spot [[$inst getMaster] getWidth]
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend revision_cells $inst
    }
  }
  puts "spares: [llength $revision_cells] REVISION ties and keepers"
}

# Legal places
# The released cells are locked while the legalizer spreads the spares. Left free, some 19,000 cells of the
# top moved with them, by up to 28 um.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Kept by the later stages
# dont_touch keeps the repairs and the router off these cells and nets, but not the legalizer. Spares left
# PLACED at the top were moved by up to 43 um in the later stages, and a register then lay 59 um from the
# nearest spare flop, so the spares stay FIRM like the REVISION cells.
foreach inst [concat $spares $revision_cells] {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Records
set farthest 0
foreach {prefix site cells} $clusters {
  lassign $site x y
  foreach {kind inst} $cells {
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
}
puts [format "spares: legalized, farthest cell %.1f um from its site" [expr {double($farthest) / $dbu}]]

set out [open $reports/spares.txt w]
foreach inst [concat $spares $revision_cells] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out
