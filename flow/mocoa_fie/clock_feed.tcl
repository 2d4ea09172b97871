# Tiles and SRAMs on the register tree, by hand
# Each tile and SRAM clock pin has a buffer of its own. Every round feeds each such buffer from the net of
# the ungated clk tree within reach, or its own, whose driver brings it closest to its aim: a tile's
# registers (its pin and the delay of its own tree, from its view) at the registers' mean arrival, and an
# SRAM's clock pin sram_lead before it. The stage sets tile_table, sram_lead and feed_reach, and brings the
# timing up to date between rounds. Where a speed grade sets sram_feed_reach, an SRAM that the nets within
# feed_reach leave over sram_feed_gap off its aim may take a net up to sram_feed_reach away.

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
          && ![regexp {^clkbuf_(tile|sram|gate|port)_} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lappend drivers [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
      }
    }
  }
  return $drivers
}

# Net of the tree within reach of a buffer, or its own, that brings it closest to its aim: {gap net}. With
# a list of masters, only their nets count, besides its own.
proc closest_feed {drivers buffer current delay aim reach {masters {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [center_of [$buffer getBBox]] buffer_x buffer_y
  set best ""
  foreach driver $drivers {
    lassign $driver inst net arrival
    lassign [center_of [$inst getBBox]] x y
    set gap [expr {abs($arrival + $delay - $aim)}]
    set near [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) <= $reach}]
    if {[llength $masters] && [[$inst getMaster] getName] ni $masters} {
      set near 0
    }
    if {($near || $net eq $current) && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $net]
    }
  }
  return $best
}

# One round. A buffer not yet fed counts 55 ps for itself and its wire, the others what they measure now.
# Returns the number of buffers that moved to another net.
proc feed_macro_clocks {} {
  set block [ord::get_db_block]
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
    set best [closest_feed $drivers $buffer [$input getNet] $delay $aim $::feed_reach]
    if {[string match fakeram* $master] && [info exists ::sram_feed_reach]
        && ($best eq "" || [lindex $best 0] > $::sram_feed_gap)} {
      set masters [expr {[info exists ::sram_feed_drivers] ? $::sram_feed_drivers : {}}]
      set far [closest_feed $drivers $buffer [$input getNet] $delay $aim $::sram_feed_reach $masters]
      if {$far ne "" && ($best eq "" || [lindex $far 0] < [lindex $best 0])} {
        set best $far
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

# Port registers
# The port budgets count from the registers' mean clock arrival. A register that takes data from an input
# port is clocked early_offset ps before the mean and one that gives data to an output port late_offset ps
# after it, which buys hold at the ports for setup that both have to spare. The registers of a leaf net that
# lie more than half a stage off their aim get a clock buffer of their own: a late register's taps its
# leaf net, an early register's the net one level up, through a chain of buffers that brings it to its aim.
# A register on paths of both kinds stays where it is. Returns the number of buffers added.
proc port_register_names {pins} {
  global db_names
  if {![info exists db_names]} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
    }
  }
  set names {}
  foreach pin $pins {
    set cell [get_property $pin instance]
    set key [string map {\\ {}} [get_full_name $cell]]
    if {$cell ne "" && [dict exists $db_names $key]} {
      lappend names [dict get $db_names $key]
    }
  }
  lsort -unique $names
}

# Registers that take data from an input port and those that give data to an output port, scan and clock
# ports left out: {early late}
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en rst_n presetn} && ![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  list [port_register_names [get_fanout -from $inputs -endpoints_only -flat]] \
    [port_register_names [get_fanin -to $outputs -startpoints_only -flat]]
}

proc offset_port_registers {early_offset late_offset buffer_master stage_delay} {
  set block [ord::get_db_block]
  lassign [port_registers] early late
  set mean [register_mean]

  # Registers by leaf net and side
  set groups [dict create]
  foreach {side names} [list early $early late $late] {
    foreach name $names {
      set inst [$block findInst $name]
      if {($side eq "early" && $name in $late) || ($side eq "late" && $name in $early)
          || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [get_pins $name/CLK]
      if {[llength [get_property $clock_pin clocks]] != 1 || [get_name [get_property $clock_pin clocks]] ne "clk"} {
        continue
      }
      dict lappend groups [list $side [[$inst findITerm CLK] getNet]] $inst
    }
  }

  set added 0
  dict for {key insts} $groups {
    lassign $key side net
    set offset [expr {$side eq "early" ? $early_offset : $late_offset}]
    set aim [expr {$side eq "early" ? $mean - $offset : $mean + $offset}]
    set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($arrival - $aim) <= $stage_delay / 2.0} {
      continue
    }
    set source $net
    if {$arrival > $aim} {
      # One level up, unless the leaf hangs from a clock gate or the port
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set source [[[$driver getInst] findITerm A] getNet]
      set arrival [expr {$arrival - ([get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise])}]
    }
    set count [expr {max(1, round(($aim - $arrival) / $stage_delay))}]
    set xs [lmap inst $insts {lindex [center_of [$inst getBBox]] 0}]
    set ys [lmap inst $insts {lindex [center_of [$inst getBBox]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_port_[incr added]]
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block clknet_port_$added]
      $source setSigType CLOCK
      [$buffer findITerm Y] connect $source
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $source
    }
  }
  return $added
}

# Port registers against the registers' mean, for the log
proc report_port_registers {} {
  set mean [register_mean]
  lassign [port_registers] early late
  foreach side {early late} {
    set offsets {}
    foreach name [set $side] {
      set pin [get_pins -quiet $name/CLK]
      if {[llength $pin] && [llength [get_property $pin clocks]] == 1 && [get_name [get_property $pin clocks]] eq "clk"} {
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
      }
    }
    set offsets [lsort -real $offsets]
    puts [format "port registers, %s side: %d from %+.1f to %+.1f ps of the mean" $side [llength $offsets] \
      [lindex $offsets 0] [lindex $offsets end]]
  }
}

# SRAMs that the feed leaves early
# Where no net within reach comes late enough, an SRAM stays far before its aim. A speed grade that sets
# sram_early_gap puts a second buffer in front of the clock buffer of each SRAM more than that before its
# aim. Returns the number of SRAMs so delayed.
proc delay_early_srams {} {
  set block [ord::get_db_block]
  set mean [register_mean]
  set delayed 0
  foreach macro [$block getInsts] {
    if {![string match fakeram* [[$macro getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
    if {$mean - $::sram_lead - $arrival > $::sram_early_gap} {
      set buffer [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
      buffer_clock_pin [$buffer findITerm A] "[string range [$buffer getName] 7 end]_early" \
        [[$buffer getMaster] getName] {*}[center_of [$buffer getBBox]]
      incr delayed
    }
  }
  return $delayed
}
