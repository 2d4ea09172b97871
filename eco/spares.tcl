# Spare cells of release 1.2 in a routed level, and at the top the REVISION register
# Every released cell is locked. At the top the netlist step first brings in the REVISION read logic and its
# tie cells; then the spare clusters go to their sites, the legalizer takes each cell to the nearest free
# site, the tie nets are wired, and the changed nets are routed incrementally.

set level $::env(ECO_LEVEL)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set top [expr {$level eq "mocoa_fie"}]

if {$top} {
  set platform $::env(PLATFORM_DIR)
  set corners {slow fast}
  read_db $::env(ECO_START_DB)
  source flow/mocoa_fie/libraries.tcl
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.0
  set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
} else {
  source flow/common/platform.tcl
  source flow/fie_tile/settings.tcl
  read_db $::env(ECO_START_DB)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0
  set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
}
set_thread_count $::env(THREADS)
source tools/eco_hooks.tcl
source $::env(ECO_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Released cells
set released [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [center_of $inst]
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "spares: [dict size $released] released cells, [llength $locked] locked"
eco_open_edits

# REVISION read logic
# The netlist step keeps every cell that still serves. Its new cells take the place of the cells that it
# removes, the read multiplexer of release 1.1, and are drawn there to the mean place of the pins on their
# nets. The ties of the bits' values replace the flops that stood in for them in the netlist.
set logic_cells {}
if {$top} {
  set changed_nets [eco_take_netlist $::env(ECO_TARGET)]

  # Flops stood in for the bits, so that the read logic keeps an input for each. A tie of the bit's value
  # takes the place of each, on its output net, and the flops and their input tie go.
  set revision [expr {$::env(ECO_REVISION)}]
  set bit_nets [dict create]
  set holders {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_revision\.hold_(\d+)$} [$inst getName] -> bit]} {
      dict set bit_nets $bit [[$inst findITerm QN] getNet]
      lappend holders $inst
    }
  }
  if {[dict size $bit_nets] != 24} {
    error "spares: the netlist step brought [dict size $bit_nets] REVISION bits, 24 expected"
  }
  set block_place [center_of [lindex $holders 0]]
  set input_nets {}
  foreach inst $holders {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  # The netlist step ties the flops' inputs with cells of its own, which go with them.
  set freed 0
  foreach net [lsort -unique $input_nets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr freed
    }
  }
  puts "spares: 24 REVISION flops and $freed ties of their inputs taken out"
  dict for {bit net} $bit_nets {
    if {($revision >> $bit) & 1} {
      set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] u_revision.hi_$bit]
      [$tie findITerm H] connect $net
    } else {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] u_revision.lo_$bit]
      [$tie findITerm L] connect $net
    }
    $tie setLocation {*}$block_place
    $tie setPlacementStatus PLACED
  }
  set removed_x {}
  set removed_y {}
  set removed_names {}
  dict for {name place} $released {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed_names $name
      lappend removed_x [lindex $place 0]
      lappend removed_y [lindex $place 1]
    }
  }
  set out [open $reports/eco_removed.txt w]
  puts $out [join [lsort $removed_names] \n]
  close $out
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match u_revision* [$inst getName]]} {
      lappend logic_cells $inst
    }
  }
  puts "spares: netlist step changed the pins of $changed_nets nets, added [llength $logic_cells] cells and\
    removed [llength $removed_names]"

  # The netlist step takes fractional drives, which the flow bars, and one such inverter broke sign-off's slew
  # limit on a long wire. Each takes the x1 cell of its kind.
  set swapped 0
  foreach inst $logic_cells {
    if {[regexp {^([A-Z0-9]+)xp\d+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind tail]} {
      set stronger [$db findMaster ${kind}x1_$tail]
      if {$stronger ne "NULL"} {
        $inst swapMaster $stronger
        incr swapped
      }
    }
  }
  puts "spares: $swapped cells of the netlist step take x1 drives"
  if {[llength $removed_names] == 0} {
    error "spares: the netlist step removed no cell, so the read logic has no place"
  }
  proc middle_span {values} {
    set values [lsort -integer $values]
    set count [llength $values]
    list [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count - 1 - $count / 10}]]
  }
  lassign [middle_span $removed_x] box_x0 box_x1
  lassign [middle_span $removed_y] box_y0 box_y1
  set place [dict create]
  foreach inst $logic_cells {
    dict set place [$inst getName] [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $logic_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [string match u_revision.* [$cell getName]]} {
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
      }
      if {$count} {
        dict set place [$inst getName] [list \
          [expr {min(max(round($sum_x / $count), $box_x0), $box_x1)}] \
          [expr {min(max(round($sum_y / $count), $box_y0), $box_y1)}]]
      }
    }
  }
  foreach inst $logic_cells {
    $inst setLocation {*}[dict get $place [$inst getName]]
    $inst setPlacementStatus PLACED
  }
  puts [format "spares: read logic placed in x %.1f to %.1f, y %.1f to %.1f um" [expr {double($box_x0) / $dbu}] \
    [expr {double($box_x1) / $dbu}] [expr {double($box_y0) / $dbu}] [expr {double($box_y1) / $dbu}]]
}
remove_fillers

# Spare clusters
# Cluster NN stands at the NNth site of the plan. Each cell starts at the site and the legalizer spreads them.
proc made {name master_name x y} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc tie_net {name tie pin} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$tie findITerm $pin] connect $net
  return $net
}

set spares {}
set clusters {}
set number 0
foreach site $spare_sites {
  incr number
  set prefix [format "spare_c%02d" $number]
  lassign $site site_x site_y
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set cells {}
  foreach {kind master count} $spare_cluster {
    for {set k 1} {$k <= $count} {incr k} {
      set inst [made ${prefix}_${kind}_$k $master $x $y]
      lappend cells $kind $inst
      lappend spares $inst
    }
  }
  lappend clusters $prefix $site $cells
}
puts "spares: [llength $spares] spare cells in [expr {[llength $clusters] / 3}] clusters"

# REVISION ties
# Each bit has both polarities side by side, each on a net of its own, and a keeper: a NAND2 whose inputs take
# both nets, so that each tie keeps a load when a metal fix moves the read logic's pin from one net to the
# other. The netlist step gave the tie of the bit's value, on the read logic's net; the other and the keeper are
# made here. Each group of three takes abutting sites in a free gap of a row, and is locked while the legalizer
# spreads the other new cells.
set revision_ties {}
if {$top} {
  set sum_x 0
  set sum_y 0
  foreach inst $logic_cells {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set logic_x [expr {$sum_x / [llength $logic_cells]}]
  set logic_y [expr {$sum_y / [llength $logic_cells]}]

  # The groups stand at the site of the cluster nearest the read logic, which lies off the busy channels, since
  # among the read logic they left a trial route with violations.
  set nearest {}
  foreach {prefix site cells} $clusters {
    set site_x [expr {round([lindex $site 0] * $dbu)}]
    set site_y [expr {round([lindex $site 1] * $dbu)}]
    set span [expr {abs($site_x - $logic_x) + abs($site_y - $logic_y)}]
    if {$nearest eq "" || $span < [lindex $nearest 0]} {
      set nearest [list $span $prefix $site_x $site_y]
    }
  }
  lassign $nearest span revision_cluster x y
  puts "spares: REVISION ties and keepers at the site of $revision_cluster"
  set reach [expr {round(10 * $dbu)}]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - 2 * $reach && [$box xMin] < $x + 2 * $reach &&
        [$box yMax] > $y - 2 * $reach && [$box yMin] < $y + 2 * $reach} {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    lappend rows [list $row_y $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width \
      [[$row getSite] getHeight] [$row getOrient]]
  }

  # The free gap of a row within 10 um that lies nearest to the point and holds the width
  proc free_spot {x y width} {
    global rows occupied reach
    set best {}
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 site_width height orient
      if {abs($row_y - $y) > $reach} {
        continue
      }
      set taken {}
      foreach box $occupied {
        lassign $box x0 y0 x1 y1
        if {$y0 < $row_y + $height && $y1 > $row_y && $x1 > $x - $reach && $x0 < $x + $reach} {
          lappend taken [list $x0 $x1]
        }
      }
      set taken [lsort -integer -index 0 $taken]
      set start [expr {max($row_x0, $x - $reach)}]
      set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      foreach gap [concat $taken [list [list [expr {min($row_x1, $x + $reach)}] 0]]] {
        lassign $gap gap_end next
        set gap_end [expr {min($gap_end, $row_x1, $x + $reach)}]
        if {$gap_end - $start >= $width} {
          set spot [expr {min(max($x, $start), $gap_end - $width)}]
          set spot [expr {max($start, $row_x0 + (($spot - $row_x0) / $site_width) * $site_width)}]
          set span [expr {abs($spot - $x) + abs($row_y - $y)}]
          if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $spot $row_y $orient]
          }
        }
        set end [expr {max($start, $next)}]
        set start [expr {$row_x0 + (($end - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$best eq ""} {
      error "spares: no free gap of [expr {$width}] within 10 um of $x $y"
    }
    return [lrange $best 1 end]
  }

  for {set bit 0} {$bit < 24} {incr bit} {
    set value [expr {($revision >> $bit) & 1}]
    set used [expr {$value ? "hi" : "lo"}]
    set other [expr {$value ? "lo" : "hi"}]
    set tie [$block findInst u_revision.${used}_$bit]
    if {$tie eq "NULL"} {
      error "spares: the netlist has no tie u_revision.${used}_$bit"
    }
    [[$tie findITerm [expr {$value ? "H" : "L"}]] getNet] rename u_revision.value_${used}_$bit
    set pair [made u_revision.${other}_$bit [expr {$value ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}] $x $y]
    tie_net u_revision.value_${other}_$bit $pair [expr {$value ? "L" : "H"}]
    set keeper [made u_revision.keep_$bit NAND2x1_ASAP7_75t_R $x $y]
    [$keeper findITerm A] connect [$block findNet u_revision.value_hi_$bit]
    [$keeper findITerm B] connect [$block findNet u_revision.value_lo_$bit]
    set group [list $tie $pair $keeper]
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [free_spot $x $y $width] spot row_y orient
    foreach inst $group {
      $inst setOrient $orient
      $inst setLocation $spot $row_y
      $inst setPlacementStatus LOCKED
      incr spot [[$inst getMaster] getWidth]
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend revision_ties $inst
    }
  }
}

# Tie wiring
# The second input of each nand2, the last input of each aoi, oai and ao22 gate go to the cluster's tiehi, and
# every other input, flops' clock and scan pins included, to its tielo. Each tie then has several loads, so that
# a fix that takes some of the gates leaves it a load.
set high_pins {nand2 B aoi21 A2 oai21 A2 aoi22 B2 oai22 B2 ao22 B2}
set tie_nets 0
foreach {prefix site cells} $clusters {
  set low [tie_net ${prefix}_lo [dict get $cells tielo] L]
  set high [tie_net ${prefix}_hi [dict get $cells tiehi] H]
  incr tie_nets 2
  foreach {kind inst} $cells {
    if {$kind in {tielo tiehi}} {
      continue
    }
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
puts "spares: $tie_nets cluster tie nets, [llength $revision_ties] REVISION ties and keepers"

detailed_placement
check_placement
foreach inst $revision_ties {
  $inst setPlacementStatus PLACED
}

# Route the changes
set figures [eco_finish_edits $route_options $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts "spares: edits placed and routed: $figures"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Lists for the later stages and the records
set out [open $reports/eco_cells.txt w]
foreach inst $logic_cells {
  lassign [center_of $inst] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $out
set out [open $reports/spares.txt w]
foreach inst [concat $spares $revision_ties] {
  lassign [center_of $inst] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $out
write_db $results/eco_routed.odb
