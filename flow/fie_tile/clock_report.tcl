# Clock tree figures at one corner: latency at the registers, skew, and the slew at every clock pin

set report_corner $::env(CLOCK_REPORT_CORNER)
set corner [dict get {slow SS typical TT fast FF} $report_corner]
source flow/common/platform.tcl
source flow/common/constraints.tcl

read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(FIE_TILE_SDC)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Latency and skew
set latencies {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# Slew
# Every clock pin of a cell: registers, lockup latches and clock gates.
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

puts [format "clock %s: registers %d, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $report_corner \
        [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts [format "clock %s: %d clock pins, worst slew %.1f ps at %s" $report_corner $clock_pins $worst_slew $worst_pin]
report_clock_skew
