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

set port_delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
set body {}
set rewritten 0
foreach line [split $text \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp $port_delay $line -> direction delay clock options ports]} {
    error "handoff: port delay not understood: $line"
  }
  set options [regexp -all -inline {\S+} $options]
  if {[llength [lsearch -all -inline -not -regexp $options {^-(min|max|add_delay|rise|fall)$}]]} {
    error "handoff: port delay with options that the rewrite does not handle: $line"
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
}
if {!$rewritten} {
  error "handoff: the constraints of mode $mode have no port delay from a reference register"
}

# Stand-alone file
set channel [open $out w]
puts $channel "# mocoa_fie, mode $mode, $corner corner: constraints of the routed top (ps, fF)"
puts $channel "# Port delays count from the clock pins. The interface budgets count from the registers' mean clock"
puts $channel "# arrival, taken at the register nearest it, whose arrival this file adds to input delays and takes"
puts $channel "# from output delays, late for -max and early for -min:"
dict for {clock reference} $arrival {
  puts $channel [format "#   %-4s early %.3f ps, late %.3f ps (%s)" $clock [dict get $reference early] \
    [dict get $reference late] [dict get $reference register]]
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $body \n]
close $channel
puts "handoff sdc $mode $corner: $rewritten port delays counted from the clock pins, [llength $body] lines"
