# Tiles and SRAMs on the register tree, by hand
# Each tile and SRAM clock pin has a buffer of its own. Every round feeds each such buffer from the net of
# the ungated clk tree within reach, or its own, whose driver brings it closest to its aim: a tile's
# registers (its pin and the delay of its own tree, from its view) at the registers' mean arrival, and an
# SRAM's clock pin sram_lead before it. The stage sets tile_table, sram_lead and feed_reach, and brings
# the timing up to date between rounds.

source [file dirname [info script]]/clock_views.tcl

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean late arrival at the clock pins of the flops on clk
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]
        && ![get_property [get_property $pin instance] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Buffers of the ungated tree, reached from the clk port through buffers alone, with their output nets
# and arrivals; the buffers of tiles, SRAMs and clock gates left out
proc tree_drivers {} {
  set drivers {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![regexp {^clkbuf_(tile|sram|gate)_} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lappend drivers [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
      }
    }
  }
  return $drivers
}

# One round. A buffer not yet fed counts 55 ps for itself and its wire, the others what they measure now.
# Returns the number of buffers that moved to another net.
proc feed_macro_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [register_mean]
  set drivers [tree_drivers]
  set moved 0
  foreach macro [$block getInsts] {
    set master [[$macro getMaster] getName]
    if {$master eq "fie_tile"} {
      set pin [get_pins [$macro getName]/clk]
      set aim [expr {$mean - [interpolate $::tile_table [get_property $pin slew_max_rise]]}]
    } elseif {[string match fakeram* $master]} {
      set pin [get_pins [$macro getName]/clk]
      set aim [expr {$mean - $::sram_lead}]
    } else {
      continue
    }
    set buffer [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set delay 55.0
    if {[$input getNet] ne "NULL"} {
      set source [[[$input getNet] getFirstOutput] getInst]
      set source_arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
      set delay [expr {[get_property $pin arrival_max_rise] - $source_arrival}]
    }
    lassign [center_of [$buffer getBBox]] buffer_x buffer_y
    set best ""
    foreach driver $drivers {
      lassign $driver inst net arrival
      lassign [center_of [$inst getBBox]] x y
      set gap [expr {abs($arrival + $delay - $aim)}]
      set near [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) <= $::feed_reach}]
      if {($near || $net eq [$input getNet]) && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $net]
      }
    }
    if {$best eq ""} {
      error "no net of the ungated clk tree within $::feed_reach um of [$buffer getName]"
    }
    if {[$input getNet] ne [lindex $best 1]} {
      $input disconnect
      $input connect [lindex $best 1]
      incr moved
    }
  }
  return $moved
}

# Tree buffers that drive nothing any more are taken out, up the tree.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set total 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
          odb::dbInst_destroy $inst
          if {$output ne "NULL"} {
            odb::dbNet_destroy $output
          }
          incr removed
        }
      }
    }
    incr total $removed
  }
  return $total
}

# Arrival at each tile and SRAM clock pin against its aim, for the log
proc report_macro_clocks {} {
  set mean [register_mean]
  puts [format "registers on clk at %.1f ps on average" $mean]
  foreach macro [[ord::get_db_block] getInsts] {
    set master [[$macro getMaster] getName]
    if {$master eq "fie_tile" || [string match fakeram* $master]} {
      set pin [get_pins [$macro getName]/clk]
      set arrival [get_property $pin arrival_max_rise]
      if {$master eq "fie_tile"} {
        set arrival [expr {$arrival + [interpolate $::tile_table [get_property $pin slew_max_rise]]}]
        puts [format "%s registers at %.1f ps" [$macro getName] $arrival]
      } else {
        puts [format "%s clock pin at %.1f ps" [$macro getName] $arrival]
      }
    }
  }
}

# Registers that take or give a port's data are held to the registers' mean arrival, within limit. One
# that lies further off is moved, if it is on the ungated tree, to the net of a tree buffer within
# port_reach whose driver switches closest to the mean. Returns the number moved.
proc feed_port_registers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [register_mean]
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en}} {
      lappend data_ports $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $data_ports -endpoints_only -flat] {
    lappend registers [get_full_name [get_property $pin instance]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend registers [get_full_name [get_property $pin instance]]
  }
  set drivers [tree_drivers]
  set moved 0
  foreach name [lsort -unique $registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    if {[llength [get_property $clock_pin clocks]] != 1 || [get_name [get_property $clock_pin clocks]] ne "clk"} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    set input [$inst findITerm CLK]
    set on_tree 0
    foreach driver $drivers {
      if {[lindex $driver 1] eq [$input getNet]} {
        set on_tree 1
      }
    }
    if {!$on_tree} {
      continue
    }
    lassign [center_of [$inst getBBox]] pin_x pin_y
    set best ""
    foreach driver $drivers {
      lassign $driver buffer net driver_arrival
      lassign [center_of [$buffer getBBox]] x y
      set gap [expr {abs($driver_arrival - $mean)}]
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) <= $::port_reach
          && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $net]
      }
    }
    if {$best ne "" && [lindex $best 1] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $best 1]
      incr moved
    }
  }
  return $moved
}
