# Synthesis of one level at the slow corner

# Command line
# Settings are key=value words (top, out and sdc are needed; macro_lib and blackbox may repeat), the
# rest are the RTL files in reading order.
set settings [dict create vt {LVT RVT} threads 6 macro_lib {} blackbox {} sdc_dir /opt/signoff]
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    if {$key in {macro_lib blackbox}} {
      dict lappend settings $key $value
    } else {
      dict set settings $key $value
    }
  } else {
    lappend sources $word
  }
}
foreach key {top out sdc} {
  if {![dict exists $settings $key]} {
    error "synth.tcl: $key= is missing"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# Libraries
# The first library sets the units (ps, fF). Macro views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [dict get $settings vt] {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach lib [dict get $settings macro_lib] {
  read_liberty $lib
}

# Cells
# DFFHQx4 has no scan twin, and the other flops are swapped for SDFH after the floorplan. Clock gates come
# only from the RTL, since clock gating is off. The fractional drives are barred as in the platform, to ease routing.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Every register of the RTL keeps its name and polarity, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach module [dict get $settings blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions $sources
link_design $top

read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# Cell count by threshold
set vt_tag {LVT L RVT R SLVT SL}
set counts [dict create]
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    dict incr counts $tag
  } else {
    incr macros
  }
}
set total 0
dict for {tag count} $counts {
  incr total $count
}
set report [open $out/cells.txt w]
puts $report "cells $total"
foreach {vt tag} $vt_tag {
  set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
  puts $report [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report "macros $macros"
close $report
