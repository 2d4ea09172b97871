# Stand-alone constraints of the routed top for the SoC, one mode and corner a session
# The session times the routed netlist on its parasitics in OpenROAD, as sign-off does. The router's own timer
# counts a -max output delay from the reference register's early arrival, with the shared tree's pessimism
# given back, and a -min one from its late arrival, so its output slacks come out 10 to 46 ps tighter.

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SDC)
set written $::env(HANDOFF_WRITTEN_SDC)

# The LEFs tell the SRAMs and the tiles for blocks, which the constraint files leave out of the mean.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
suppress_message STA 1212
set corners [list $corner]
source [file dirname [info script]]/libraries.tcl
read_verilog $results/final.v
link_design mocoa_fie
read_spef $results/final.spef

# Project constraints
# They are read after the parasitics, as sign-off reads them, so that their reference registers are those of
# the extracted tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [file dirname $::env(MOCOA_FIE_SDC)]/mocoa_fie.$mode.sdc

# Clock arrival at the registers
# The same registers as the constraint files draw their reference from: flops and latches,
# without SRAMs, tiles and clock gates. Each is taken early and late at its active edge, from the clock's own
# edge of that sense.
proc pin_arrival {pin clock edge} {
  set at [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "fall"}]]]
  lmap side {min max} { expr {[get_property $pin arrival_${side}_$edge] - $at} }
}

# Blocks by their LEF class: the SRAMs' Liberty does not mark them as macros.
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

proc register_arrivals {clock} {
  global blocks
  set early {}
  set late {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $blocks} {
        continue
      }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
      }
      # A register that the clock does not reach in this mode has no arrival.
      lassign [pin_arrival $pin $clock $edge] low high
      if {!($low > -1e9 && $high < 1e9 && $low <= $high)} {
        continue
      }
      lappend early $low
      lappend late $high
    }
  }
  if {![llength $early]} {
    error "handoff: clock $clock reaches no register"
  }
  list $early $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrival [dict create]
foreach clock {clk pclk} {
  lassign [register_arrivals $clock] early late
  set middles [lmap low $early high $late { expr {($low + $high) / 2} }]
  set mean_middle [expr {([mean $early] + [mean $late]) / 2}]

  # The constraint files' own mean must be the same figure, or the registers were not chosen alike.
  set theirs [mean_clock_arrival $clock]
  if {abs($theirs - $mean_middle) > 0.01} {
    error [format "handoff: mean arrival of %s is %.3f ps here and %.3f ps in the constraint files" $clock \
      $mean_middle $theirs]
  }
  puts [format "handoff clock %s %s %s: %d registers at %.1f to %.1f ps, mean %.1f ps (early %.1f, late %.1f)" \
    $clock $mode $corner [llength $early] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    $mean_middle [mean $early] [mean $late]]

  # The constraint files count from the register nearest the mean, which can lie a ps or two off it where a
  # clock has few registers (pclk). That register's arrival goes into the file, so the ports are timed as in
  # sign-off.
  set reference [lindex [at_mean_arrival $clock] end]
  lassign [pin_arrival $reference $clock rise] reference_early reference_late
  dict set arrival $clock [dict create register [get_full_name $reference] early $reference_early \
    late $reference_late]
  puts [format "handoff reference %s %s %s: %s, early %.1f ps, late %.1f ps, %.2f ps from the mean" $clock $mode \
    $corner [get_full_name $reference] $reference_early $reference_late \
    [expr {($reference_early + $reference_late) / 2 - $mean_middle}]]
}

# Port delays from the clock pins
# A delay that counts from the reference register becomes a delay from the clock pin: the register's arrival
# is added to an input delay and taken from an output delay. The sign-off timer takes the reference's late
# arrival for a -max delay and its early arrival for a -min one, inputs and outputs alike, so the same goes
# here.
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# write_sdc continues a long command on the next line after a backslash: take each command whole.
set commands {}
set command ""
foreach line [split $text \n] {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  append command $line
  set command [string trim [regsub -all {\s+} $command " "]]
  if {$command ne "" && ![string match "#*" $command]} {
    lappend commands $command
  }
  set command ""
}
if {$command ne ""} {
  error "handoff: the written constraints end inside a command: $command"
}

set port_delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
set body {}
set bounds {}
set rewritten 0
# Each port whose delay was moved: its direction and the clock of its delay
set moved [dict create]
foreach command $commands {
  if {[regexp {^set_(max|min)_delay } $command] && [string first -ignore_clock_latency $command] >= 0} {
    lappend bounds $command
    continue
  }
  if {[string first -reference_pin $command] < 0} {
    lappend body $command
    continue
  }
  if {![regexp $port_delay $command -> direction delay clock options ports]} {
    error "handoff: port delay not understood: $command"
  }
  set options [regexp -all -inline {\S+} $options]
  if {[llength [lsearch -all -inline -not -regexp $options {^-(min|max|add_delay|rise|fall)$}]]} {
    error "handoff: port delay with options that the rewrite does not handle: $command"
  }
  set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set others [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
  foreach side $sides {
    set latency [dict get $arrival $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set value [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
    lappend body [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] %s %s %s" $direction $value $clock $side \
      [join $others] $ports]
    incr rewritten
  }
  foreach port [get_ports [lindex [regexp -inline {\{([^\}]+)\}} $ports] 1]] {
    set name [get_full_name $port]
    if {[dict exists $moved $name] && [dict get $moved $name] ne [list $direction $clock]} {
      error "handoff: port $name has delays from the registers of two clocks, which the rewrite does not handle"
    }
    dict set moved $name [list $direction $clock]
  }
}
if {!$rewritten} {
  error "handoff: the constraints of mode $mode have no port delay from a reference register"
}

# Bounds that ignore clock latency
# Such a bound ignores the reference register's arrival in an output delay, but not the value that the rewrite
# has folded that arrival into: a bound on paths that end at a moved output takes it off its value, late for
# set_max_delay and early for set_min_delay, as the output delays do. At an input the timer counts the
# reference register's arrival in both forms, so the start of a bound is left as it is. A bound that names its
# output ports is split by their clocks, each part naming ports as the bound did, so that no other exception
# changes its rank against it. A bound to a clock, or one with no -to, keeps its value if it times no path to
# a moved output; if it does, the rewrite stops, since a bound split off to ports would outrank other
# exceptions.
proc object_names {objects} {
  lsort [lmap object $objects { get_full_name $object }]
}

proc object_list {objects} {
  set parts {}
  set typed [lmap object $objects { list [sta::object_type $object] $object }]
  foreach {type command} {Port get_ports Pin get_pins Instance get_cells Clock get_clocks} {
    set names [object_names [lmap entry [lsearch -all -inline -exact -index 0 $typed $type] { lindex $entry 1 }]]
    if {[llength $names]} {
      lappend parts [format "\[%s {%s}\]" $command [join $names]]
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

namespace eval ::handoff_bound {
  proc set_max_delay {args} { lappend ::bound_words max $args }
  proc set_min_delay {args} { lappend ::bound_words min $args }
}

# Paths that the timer counts for one bound, at most this many an endpoint
set bound_paths 1000
foreach command $bounds {
  set ::bound_words {}
  namespace eval ::handoff_bound $command
  lassign $::bound_words kind words
  set side [expr {$kind eq "max" ? "late" : "early"}]
  set value [lindex $words end]
  set from {}
  set to {}
  set throughs {}
  # -ignore_clock_latency is the one flag; every other option takes objects.
  set rest [lrange $words 0 end-1]
  set flags [lsearch -all -inline -exact $rest -ignore_clock_latency]
  set rest [lsearch -all -inline -not -exact $rest -ignore_clock_latency]
  foreach {option objects} $rest {
    switch -- $option {
      -from { set from $objects }
      -to { set to $objects }
      -through { lappend throughs $objects }
      default { error "handoff: bound with an option that the rewrite does not handle ($option): $command" }
    }
  }
  if {![string is double -strict $value] || [llength $flags] != 1} {
    error "handoff: bound not understood: $command"
  }

  # The bound's ends, each with the shift that its part takes
  set parts [dict create]
  set types [lsort -unique [lmap object $to { sta::object_type $object }]]
  if {[llength $to] && $types eq "Port"} {
    foreach port $to {
      set name [get_full_name $port]
      set shift 0.0
      if {[dict exists $moved $name] && [lindex [dict get $moved $name] 0] eq "output"} {
        set shift [expr {-[dict get $arrival [lindex [dict get $moved $name] 1] $side]}]
      }
      dict lappend parts $shift $port
    }
  } else {
    # Moved outputs that the bound reaches: those of its clocks and ports, or all where it has no -to.
    set clocks {}
    set ports {}
    foreach object $to {
      switch -- [sta::object_type $object] {
        Clock { lappend clocks [get_name $object] }
        Port { lappend ports [get_full_name $object] }
      }
    }
    set reached [dict keys [dict filter $moved script {name entry} {
      expr {[lindex $entry 0] eq "output" && (![llength $to] || [lindex $entry 1] in $clocks || $name in $ports)}
    }]]
    if {[llength $reached]} {
      set query [list find_timing_paths -path_delay $kind -to [get_ports $reached] \
        -group_path_count [expr {$bound_paths * [llength $reached]}] -endpoint_path_count $bound_paths \
        -unique_paths_to_endpoint]
      if {[llength $from]} {
        lappend query -from $from
      }
      foreach through $throughs {
        lappend query -through $through
      }
      set counts [dict create]
      foreach path [{*}$query] {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict incr counts $endpoint
        if {[dict get $counts $endpoint] >= $bound_paths} {
          error "handoff: the bound '$command' has $bound_paths paths or more to $endpoint, too many to tell which\
            of them it times"
        }
        # The bound that times a path to an output: its required time and the output delay give it back.
        if {![$path is_path_delay]} {
          continue
        }
        set required [expr {[$path data_required_time] * 1e12}]
        set margin [expr {[$path margin] * 1e12}]
        set timing [expr {$kind eq "max" ? $required + $margin : $required - $margin}]
        if {abs($timing - $value) < 1e-3} {
          error [format "handoff: the bound '%s' times the path from %s to %s, whose output delay counts from a\
            register, and the rewrite does not split a bound to a clock or without -to" $command \
            [get_full_name [get_property $path startpoint]] $endpoint]
        }
      }
      puts [format "handoff bound %s %s: %s, kept, since it times no path to the %d outputs whose delays moved" \
        $mode $corner $command [llength $reached]]
    }
    dict set parts 0.0 $to
  }

  foreach {shift ports} $parts {
    set bound [expr {$value + $shift}]
    set line "set_${kind}_delay -ignore_clock_latency"
    if {[llength $from]} {
      append line " -from [object_list $from]"
    }
    foreach through $throughs {
      append line " -through [object_list $through]"
    }
    if {[llength $ports]} {
      append line " -to [object_list $ports]"
    }
    append line [format " %.3f" $bound]
    lappend body $line
    if {$shift != 0} {
      puts [format "handoff bound %s %s: %s, %.3f ps in the file to %s" $mode $corner $command $bound \
        [join [object_names $ports] ", "]]
    }
  }
}

# Stand-alone file
set channel [open $out w]
puts $channel "# mocoa_fie, mode $mode, $corner corner: constraints of the routed top (ps, fF)"
puts $channel "# Port delays count from the clock pins. The interface budgets count from the registers' mean clock"
puts $channel "# arrival, taken at the register nearest it, whose arrival this file adds to input delays and takes"
puts $channel "# from output delays, late for -max and early for -min. A bound that ignores clock latency and ends"
puts $channel "# at such an output takes the same arrival off its value, since the bound ignores it in a reference"
puts $channel "# register but not in a delay's value:"
dict for {clock reference} $arrival {
  puts $channel [format "#   %-4s early %.3f ps, late %.3f ps (%s)" $clock [dict get $reference early] \
    [dict get $reference late] [dict get $reference register]]
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $body \n]
close $channel
puts "handoff sdc $mode $corner: $rewritten port delays counted from the clock pins, [llength $body] lines"
