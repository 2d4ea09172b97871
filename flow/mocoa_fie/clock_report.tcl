# Clock tree figures of the top at one corner: register, tile and SRAM arrivals, and the slew at every clock pin

set results $::env(MOCOA_FIE_RESULTS)
set report_corner $::env(MOCOA_FIE_CORNER)
set corners [list $report_corner]
read_db $results/$::env(MOCOA_FIE_DB)
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(MOCOA_FIE_SPEF)]} {
  read_spef $::env(MOCOA_FIE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Tile insertion delay
source [file dirname [info script]]/clock_views.tcl
source [file dirname [info script]]/clock_feed.tcl
set tile_table [insertion_table [string map [list _slow.lib _$report_corner.lib] $::env(FIE_TILE_LIB)]]

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

# Arrivals
# Register figures take the late rising arrival at each clock pin of a flop, clock gates left out.
foreach clock {clk pclk} {
  set registers {}
  set tiles {}
  set srams {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_property $pin instance]
    set arrival [get_property $pin arrival_max_rise]
    set master [get_property $cell ref_name]
    if {$master eq "fie_tile"} {
      lappend tiles [expr {$arrival + [interpolate $tile_table [get_property $pin slew_max_rise]]}]
    } elseif {[string match fakeram* $master]} {
      lappend srams $arrival
    } else {
      lappend registers $arrival
    }
  }
  puts [format "clock %s %s: %d registers at %.1f to %.1f ps, mean %.1f ps" $clock $report_corner \
    {*}[lreplace [spread $registers] 2 2] [lindex [spread $registers] 2]]
  if {$clock eq "clk"} {
    # Port registers sit off the mean on purpose, and sign-off holds them to a window of their own.
    set mean [lindex [spread $registers] 2]
    lassign [port_registers] early late
    set port_names [concat $early $late]
    set inner {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
      set cell [get_property $pin instance]
      if {![string match {fakeram*} [get_property $cell ref_name]] && [get_property $cell ref_name] ne "fie_tile"
          && [dict get $db_names [string map {\\ {}} [get_full_name $cell]]] ni $port_names} {
        lappend inner [get_property $pin arrival_max_rise]
      }
    }
    puts [format "clock clk %s: %d registers off the ports at %.1f to %.1f ps" $report_corner \
      [llength $inner] {*}[lrange [lsort -real $inner] 0 0] [lindex [lsort -real $inner] end]]
    foreach side {early late} {
      set offsets {}
      foreach name [set $side] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin] && [llength [get_property $pin clocks]] == 1 && [get_name [get_property $pin clocks]] eq "clk"} {
          lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
        }
      }
      set offsets [lsort -real $offsets]
      puts [format "clock clk %s: %d port registers on the %s side at %+.1f to %+.1f ps of the mean" $report_corner \
        [llength $offsets] [dict get {early input late output} $side] [lindex $offsets 0] [lindex $offsets end]]
    }
  }
  if {[llength $tiles]} {
    puts [format "clock %s %s: %d tiles' registers (pin and view) at %.1f to %.1f ps, mean %.1f ps" $clock \
      $report_corner {*}[lreplace [spread $tiles] 2 2] [lindex [spread $tiles] 2]]
  }
  if {[llength $srams]} {
    puts [format "clock %s %s: %d SRAM clock pins at %.1f to %.1f ps, mean %.1f ps" $clock $report_corner \
      {*}[lreplace [spread $srams] 2 2] [lindex [spread $srams] 2]]
  }
}

# Slew
# Every input pin that carries a clock: tree buffers, clock gates, flops, SRAMs and tiles.
set worst_slew 0
set worst_pin ""
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
    continue
  }
  incr clock_pins
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock slew %s: %d clock pins, worst %.1f ps at %s" $report_corner $clock_pins $worst_slew \
  $worst_pin]

# Tree and delay cells
# A delay cell's class is where its chain of buffers and delay cells ends: a scan input, a tile pin, an SRAM
# pin or an output port; else where it begins: an input port, or logic.
proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc delay_class {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return "output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[buffer_like $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$master getName] eq "fie_tile"} {
        return "tile pin"
      } elseif {[string match fakeram* [$master getName]]} {
        return "SRAM input"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return "scan hop"
      }
    }
  }
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![buffer_like $driver]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return "data in"
}
set tree_cells 0
set classes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  } elseif {[string match HB* $master] && ![string match spare_c* [$inst getName]]} {
    # Spare delay cells of release 1.2 drive nothing and are not counted.
    dict incr classes [delay_class $inst]
  }
}
puts "clock cells $report_corner: $tree_cells tree buffers, [tcl::mathop::+ 0 {*}[dict values $classes]] delay cells"
puts "delay cells $report_corner: [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  format "%d %s" $count $name}] {, }]"
report_clock_skew
