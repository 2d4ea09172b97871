#!/usr/bin/env tclsh
# Clock tree targets of both levels, from the routed clock reports: check_clock.tcl TILE_REPORT TOP_REPORT [TARGETS]

lassign $argv tile_report top_report targets

# Targets of the specification (section Clock targets), in ps
set tile_skew_max 25.0
set tile_insertion_max 160.0
set top_skew_max 60.0
set top_mean_max 400.0
set port_window 47.0
set sram_lead_range {0.0 60.0}
set tile_spread_max 50.0
set level_offset_max 30.0

# A speed grade's targets, from a file of its own, which may also list targets that stand missed. A listed
# target that misses prints MISS and does not fail the check; one that is met fails it, so that the list is
# kept true. A later release may hold a listed miss to the figure that it stood at (listed_skew_max,
# listed_lead_range): beyond that it fails.
set listed_misses {}
if {$targets ne ""} {
  source $targets
}

set failures 0
set misses 0
set listed_met {}
proc result {ok text {within_listed 1}} {
  set listed 0
  foreach miss $::listed_misses {
    if {[string match "$miss *" $text]} {
      set listed 1
    }
  }
  if {$listed && $ok} {
    lappend ::listed_met $text
  } elseif {$listed && $within_listed} {
    puts "MISS $text, listed in $::targets"
    incr ::misses
    return
  } elseif {$listed} {
    puts "FAIL $text, worse than its listed figure in $::targets"
    incr ::failures
    return
  }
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

# Top: its registers off the ports, the port registers, the SRAMs and the tiles, against the mean of its
# clk registers
set top_lines [read_lines $top_report]
proc top_line {pattern} {
  foreach line $::top_lines {
    if {[regexp $pattern $line -> a b c]} {
      return [list $a $b $c]
    }
  }
  return {}
}
set number {([-+]?[0-9.]+)}
foreach corner {slow typical fast} {
  set own [top_line "^clock clk $corner: \\d+ registers at $number to $number ps, mean $number ps\$"]
  set inner [top_line "^clock clk $corner: \\d+ registers off the ports at $number to $number ps\$"]
  set inputs [top_line "^clock clk $corner: \\d+ port registers on the input side at $number to $number ps of the mean\$"]
  set outputs [top_line "^clock clk $corner: \\d+ port registers on the output side at $number to $number ps of the mean\$"]
  set srams [top_line "^clock clk $corner: 14 SRAM clock pins at $number to $number ps, mean $number ps\$"]
  set tiles [top_line "^clock clk $corner: 16 tiles' registers \\(pin and view\\) at $number to $number ps, mean $number ps\$"]
  if {$own eq "" || $inner eq "" || $inputs eq "" || $outputs eq "" || $srams eq "" || $tiles eq ""} {
    result 0 "top $corner: a register, port, SRAM or tile line is missing in $top_report"
    continue
  }
  set mean [lindex $own 2]
  if {$corner eq "slow"} {
    set skew [format %.1f [expr {[lindex $inner 1] - [lindex $inner 0]}]]
    result [expr {$skew <= $top_skew_max}] "top clk $corner: skew of the registers off the ports $skew ps (at most $top_skew_max)" \
      [expr {![info exists listed_skew_max] || $skew <= $listed_skew_max}]
    result [expr {$mean <= $top_mean_max}] "top clk $corner: mean latency $mean ps (at most $top_mean_max)"
    lassign $sram_lead_range lead_min lead_max
    set lead_low [format %.1f [expr {$mean - [lindex $srams 1]}]]
    set lead_high [format %.1f [expr {$mean - [lindex $srams 0]}]]
    result [expr {$lead_low >= $lead_min && $lead_high <= $lead_max}] \
      "top clk $corner: SRAM clock pins lead the mean by $lead_low to $lead_high ps ($lead_min to $lead_max)" \
      [expr {![info exists listed_lead_range]
             || ($lead_low >= [lindex $listed_lead_range 0] && $lead_high <= [lindex $listed_lead_range 1])}]
  }
  foreach {side figures} [list input $inputs output $outputs] {
    lassign $figures low high
    result [expr {abs($low) <= $port_window && abs($high) <= $port_window}] \
      "top clk $corner: $side port registers at $low to $high ps of the mean (within $port_window)"
  }
  lassign $tiles tile_low tile_high tile_mean
  set spread [format %.1f [expr {$tile_high - $tile_low}]]
  result [expr {$spread <= $tile_spread_max}] "top $corner: tiles' registers spread $spread ps (at most $tile_spread_max)"
  set offset [format %.1f [expr {$tile_mean - $mean}]]
  result [expr {abs($offset) <= $level_offset_max}] \
    "top $corner: tiles' mean arrival $offset ps from the top's (within $level_offset_max)"
}

foreach text $listed_met {
  puts "FAIL $text: met, but listed as missed in $targets"
  incr failures
}
if {$failures} {
  puts "clock targets: $failures failed"
  exit 1
}
if {$misses} {
  puts "clock targets: every target met but $misses listed misses"
} else {
  puts "clock targets: every target met"
}
