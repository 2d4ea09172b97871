# Read-back of the hand-off set in a fresh OpenROAD session: the macro's pins and instances, or one mode and
# corner's constraints on the routed netlist

set handoff $::env(HANDOFF_CHECK_SET)
set job $::env(HANDOFF_CHECK_JOB)
set corner $::env(HANDOFF_CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Cells, SRAMs and the tile
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $handoff/fie_tile/fie_tile.lef

# The kit's SIMPLE views describe a few arcs from output pins, which OpenSTA reads past with a warning each.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $handoff/fie_tile/fie_tile_$corner.lib

read_verilog $handoff/mocoa_fie/mocoa_fie.v
link_design mocoa_fie

proc direction {object} {
  string map {bidirect inout tristate output} [get_property $object direction]
}

if {$job eq "pins"} {
  # Netlist ports and instances by master
  foreach port [get_ports *] {
    puts "port [get_full_name $port] [direction $port]"
  }
  set masters [dict create]
  foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
  }
  dict for {master count} $masters {
    puts "master $master $count"
  }

  # Liberty of the macro at each corner, bus bits one by one
  foreach view_corner {slow typical fast} {
    set file $handoff/mocoa_fie/mocoa_fie_$view_corner.lib
    set view [file tail $file]
    set before [lmap library [get_libs *] { get_name $library }]
    if {[catch {read_liberty $file} message]} {
      puts "unreadable $view: $message"
      continue
    }
    set library ""
    foreach name [lmap library [get_libs *] { get_name $library }] {
      if {$name ni $before} {
        set library $name
      }
    }
    if {$library eq "" || [get_lib_cells -quiet $library/mocoa_fie] eq ""} {
      puts "unreadable $view: no cell mocoa_fie"
      continue
    }
    foreach pin [get_lib_pins $library/mocoa_fie/*] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      if {[$pin is_bus]} {
        set bits [$pin member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          puts "libpin $view [$bit name] [direction $pin]"
        }
        $bits finish
      } else {
        puts "libpin $view [$pin name] [direction $pin]"
      }
    }
  }
  puts "pins done"
  exit
}

# Timing of one mode and corner on the extracted wires
set mode $::env(HANDOFF_CHECK_MODE)
set sdc $::env(HANDOFF_CHECK_SDC)
read_spef $handoff/mocoa_fie/mocoa_fie.spef

if {$job eq "project"} {
  # The project's constraints, read as sign-off reads them
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
} else {
  # Every warning while the handed-off file is read is a fault, a name that matches nothing above all.
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    puts "sdc warning $id: $message"
  }
  puts "sdc begin"
  read_sdc $sdc
  puts "sdc end"
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
}

# Constraint gaps: ports without a delay, unconstrained endpoints, unclocked registers and the rest
set report $::env(HANDOFF_CHECK_REPORT)
check_setup -verbose > $report
set channel [open $report]
set section ""
foreach line [split [read $channel] \n] {
  if {[string match Warning:* $line]} {
    set section [string trim [string range $line 8 end]]
    puts "gap {$section}"
  } elseif {[string trim $line] ne ""} {
    puts "gap {$section} [string trim $line]"
  }
}
close $channel

# Worst slack through every port, setup and hold
foreach port [get_ports *] {
  puts "slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "timing done"
