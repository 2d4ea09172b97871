# The worst setup paths of a stage's database, each put in one class of cause, at the slow corner

set level $::env(PATHS_LEVEL)
set count $::env(PATHS_COUNT)
if {$level eq "mocoa_fie"} {
  read_db $::env(PATHS_DB)
  source flow/mocoa_fie/libraries.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source flow/common/platform.tcl
  read_db $::env(PATHS_DB)
}
set_thread_count 4

# Clocks
# A database with a tree is timed with its tree and the port budgets counted from the registers' mean.
set propagated [info exists ::env(PATHS_PROPAGATED)]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc clock_arrival {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  get_property $pin arrival_max_rise
}

# Classes, the first that fits
# port budget: a port of the level at either end. SRAM access: through an SRAM. clock: the capture clock
# comes over 25 ps before the launch clock. long wire: buffers, inverters and nets take half the data path
# or more. logic depth: the rest.
set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps,class,startpoint,endpoint,cells,buffers,wire_share,skew_ps,tile_pin"
set worst [dict create]
set counts [dict create]
# The worst of every path group, sorted together
set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $path_ends] 0 [expr {$count - 1}]]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set cells 0
  set buffers 0
  set wire 0.0
  set sram 0
  set tile_pin 0
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      set wire [expr {$wire + $step}]
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      set sram 1
    }
    if {$master eq "fie_tile"} {
      set tile_pin 1
    }
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $step}]
    } else {
      incr cells
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        set wire [expr {$wire + $step}]
      }
    }
  }
  foreach pin [list $start $end] {
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "fie_tile"} {
      set tile_pin 1
    }
  }
  set skew 0.0
  if {$propagated && ![get_property $start is_port]} {
    set launch_clock ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_register_clock]} {
        set launch_clock $pin
      }
    }
    set launch [clock_arrival $launch_clock]
    set capture [clock_arrival [get_property $path_end endpoint_clock_pin]]
    if {$launch ne "" && $capture ne ""} {
      set skew [expr {$launch - $capture}]
    }
  }
  set span [expr {max($last - $first, 1e-3)}]
  set share [expr {$wire / $span}]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    set class "port budget"
  } elseif {$sram} {
    set class "SRAM access"
  } elseif {$skew > 25.0} {
    set class "clock"
  } elseif {$share >= 0.5} {
    set class "long wire"
  } else {
    set class "logic depth"
  }
  puts $out [format "%.1f,%s,%s,%s,%d,%d,%.2f,%.1f,%d" $slack $class [get_full_name $start] [get_full_name $end] \
    $cells $buffers $share $skew $tile_pin]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}
close $out
foreach class {"logic depth" "SRAM access" "long wire" "port budget" "clock"} {
  if {[dict exists $counts $class]} {
    puts [format "paths %s: %d, worst %.1f ps" $class [dict get $counts $class] [dict get $worst $class]]
  } else {
    puts "paths $class: 0"
  }
}
