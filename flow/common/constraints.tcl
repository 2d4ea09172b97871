# Strict constraint reading and the design checks that stop the flow

# Read an SDC so that a query that finds nothing stops the flow. Each pattern of a query is looked up on its
# own, because OpenSTA returns the objects of the other patterns and only warns of the missing one.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY -quiet {*}$options $pattern]]} {
            error "constraints: QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::strict_$query ::$query
    }
  }
}

# Every endpoint timed, every input and output given a delay, no loop and no unclocked register
# The scan input of a flop whose chain is not stitched yet is open and has no arrival, so check_setup counts
# it as unconstrained: those pins alone are let pass.
proc check_constraints {report} {
  check_setup -verbose > $report
  set block [ord::get_db_block]
  set gaps {}
  set section ""
  foreach line [split [read_file $report] \n] {
    if {[string match Warning:* $line]} {
      set section $line
    } elseif {[regexp {^\s+(\S+)/SI$} $line -> name] && [string match *unconstrained* $section]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend gaps "$section $name/SI"
      }
    } elseif {[string trim $line] ne ""} {
      lappend gaps "$section [string trim $line]"
    }
  }
  if {[llength $gaps]} {
    error "constraints: [llength $gaps] gaps in $report, such as [lindex $gaps 0]"
  }
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Macros inside the core, on the grid, in a legal orientation and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macros: $name is turned to [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  return [expr {[llength $boxes] / 2}]
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
