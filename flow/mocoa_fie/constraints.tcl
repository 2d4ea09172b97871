# mocoa_fie constraint check on the placed design, in OpenROAD

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
# The kit's SIMPLE views describe a few arcs from output pins, which OpenSTA reads past with a warning each.
suppress_message STA 1212
source [file dirname [info script]]/libraries.tcl
read_def $results/placed.def

# A name in a constraint that matches nothing stops the check.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_plain $id $message
  if {[string match "*not found*" $message]} {
    error "constraint names nothing: $message"
  }
}

# Every endpoint, input and output must be timed.
set mode $::env(MOCOA_FIE_MODE)
read_sdc [file dirname $::env(MOCOA_FIE_SDC)]/mocoa_fie.$mode.sdc
set report $reports/constraints_$mode.rpt
check_setup -verbose > $report

set channel [open $report]
set gaps {}
set section ""
foreach line [split [read $channel] \n] {
  if {[string match Warning:* $line]} {
    set section $line
  } elseif {[string trim $line] eq ""} {
    continue
  } else {
    lappend gaps "$section [string trim $line]"
  }
}
close $channel
if {[llength $gaps] > 0} {
  puts [join $gaps \n]
  error "constraints of mode $mode leave gaps, see $report"
}
puts "mode $mode: every name matched and every endpoint timed"
