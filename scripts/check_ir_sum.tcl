#!/usr/bin/env tclsh
# Summed static IR drop of tile and top against the 3% of each rail: check_ir_sum.tcl TILE_REPORT TOP_REPORT
# Each level's drop is the worst on its own grid from its whole sign-off run. Adding the two worst figures
# takes the tile's worst point to sit under the top's worst point, which is the case that can occur.

package require json

set limit_pct 3.0
lassign $argv tile_report top_report

proc rail_drops {path} {
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    error "$path has no ir check"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
        error "$path: unreadable drop of $rail: [dict get $item text]"
      }
      dict set drops $rail $percent
    }
  }
  return $drops
}

# The top's run counts each tile with its own run's power only where its levels check passed, which needs the
# tile's whole run on the same GDS. Otherwise the tiles count as nothing, and the top's drop reads low.
proc levels_passed {path} {
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks levels status]} {
    return "no levels check"
  }
  set status [dict get $report checks levels status]
  if {$status ne "pass"} {
    set reasons [lmap item [dict get $report checks levels items] { dict get $item text }]
    return "levels check $status: [join $reasons {; }]"
  }
  return ""
}

set tile [rail_drops $tile_report]
set top [rail_drops $top_report]
set failures 0
set levels [levels_passed $top_report]
if {$levels ne ""} {
  puts "FAIL top: its drop leaves out the tiles' power, $levels"
  incr failures
}
foreach rail {VDD VSS} {
  if {![dict exists $tile $rail] || ![dict exists $top $rail]} {
    puts "FAIL $rail: drop missing (tile [dict keys $tile], top [dict keys $top])"
    incr failures
    continue
  }
  set sum [expr {[dict get $tile $rail] + [dict get $top $rail]}]
  set ok [expr {$sum <= $limit_pct}]
  puts [format "%s %s: tile %.2f%% + top %.2f%% = %.2f%% (at most %.1f%%)" [expr {$ok ? "PASS" : "FAIL"}] $rail \
    [dict get $tile $rail] [dict get $top $rail] $sum $limit_pct]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  puts "summed IR drop: $failures failed"
  exit 1
}
puts "summed IR drop: every rail within $limit_pct%"
