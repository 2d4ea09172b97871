#!/usr/bin/env tclsh
# Clock tree targets of both levels, from the routed clock reports: check_clock.tcl TILE_REPORT TOP_REPORT

lassign $argv tile_report top_report

# Targets of the specification (section Clock trees), in ps
set tile_skew_max 25.0
set tile_insertion_max 160.0
set top_insertion_max {clk 460.0 pclk 300.0}
set top_skew_max 130.0
set tile_spread_max 50.0
set level_offset_max 30.0

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Tile: one line of register latencies at each corner
set tile_lines [read_lines $tile_report]
foreach corner {slow typical fast} {
  set found 0
  foreach line $tile_lines {
    if {[regexp "^clock $corner: registers (\\d+), latency (\[0-9.\]+) to (\[0-9.\]+) ps, mean (\[0-9.\]+) ps, skew (\[0-9.\]+) ps\$" \
        $line -> count low high mean skew]} {
      set found 1
      result [expr {$skew <= $tile_skew_max}] "tile $corner: skew $skew ps (at most $tile_skew_max)"
      if {$corner eq "slow"} {
        result [expr {$high <= $tile_insertion_max}] "tile $corner: insertion delay $high ps (at most $tile_insertion_max)"
      }
    }
  }
  if {!$found} {
    result 0 "tile $corner: no register latency line in $tile_report"
  }
}

# Top: its own registers on each clock, the tiles' registers, and the offset between the levels
set top_lines [read_lines $top_report]
foreach corner {slow typical fast} {
  foreach clock {clk pclk} {
    set own($clock) {}
    foreach line $top_lines {
      if {[regexp "^clock $clock $corner: (\\d+) registers at (\[0-9.\]+) to (\[0-9.\]+) ps, mean (\[0-9.\]+) ps\$" \
          $line -> count low high mean]} {
        set own($clock) [list $low $high $mean]
      }
    }
  }
  set tiles {}
  foreach line $top_lines {
    if {[regexp "^clock clk $corner: 16 tiles' registers \\(pin and view\\) at (\[0-9.\]+) to (\[0-9.\]+) ps, mean (\[0-9.\]+) ps\$" \
        $line -> low high mean]} {
      set tiles [list $low $high $mean]
    }
  }
  if {$own(clk) eq "" || $own(pclk) eq "" || $tiles eq ""} {
    result 0 "top $corner: register or tile arrival line missing in $top_report"
    continue
  }
  lassign $own(clk) low high mean
  lassign $tiles tile_low tile_high tile_mean
  if {$corner eq "slow"} {
    set skew [format %.1f [expr {$high - $low}]]
    result [expr {$skew <= $top_skew_max}] "top clk $corner: skew $skew ps (at most $top_skew_max)"
    foreach clock {clk pclk} {
      set insertion [lindex $own($clock) 1]
      set limit [dict get $top_insertion_max $clock]
      result [expr {$insertion <= $limit}] "top $clock $corner: insertion delay $insertion ps (at most $limit)"
    }
  }
  set spread [format %.1f [expr {$tile_high - $tile_low}]]
  result [expr {$spread <= $tile_spread_max}] "top $corner: tiles' registers spread $spread ps (at most $tile_spread_max)"
  set offset [format %.1f [expr {$tile_mean - $mean}]]
  result [expr {abs($offset) <= $level_offset_max}] \
    "top $corner: tiles' mean arrival $offset ps from the top's (within $level_offset_max)"
}

if {$failures} {
  puts "clock targets: $failures failed"
  exit 1
}
puts "clock targets: every target met"
