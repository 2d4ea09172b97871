# Scan chains of a placed level and its netlist for the flush simulation

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(SCAN_FLUSH_LEVEL)
set out $::env(SCAN_FLUSH_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mocoa_fie"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(FIE_TILE_LEF)
}
read_def $::env(SCAN_FLUSH_DEF)

set block [ord::get_db_block]

# Tile chains
# At the top a tile counts as many flops as its chain, with that chain's inversion.
set tile_chains [dict create]
if {$level eq "mocoa_fie"} {
  set table [open $::env(SCAN_FLUSH_TILE_CHAINS)]
  foreach line [split [string trim [read $table]] "\n"] {
    lassign $line chain length inverted
    dict set tile_chains $chain [list $length $inverted]
  }
  close $table
  set chain_count 14
} else {
  set chain_count 8
}

# Next chain elements
# From a net, the search passes buffers and inverters and stops at a scan input, the data input of a plain
# flop (the top's chain-end registers), a lockup latch, a tile's scan input or a scan output. Loads that
# lead nowhere else, such as the functional fan-out of a flop, drop out.
proc next_elements {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DFFHQN* $master] && $pin eq "D"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {$master eq "fie_tile" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> tile_chain]} {
      lappend found [list tile [list $inst $tile_chain] $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_elements [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[next_elements [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

proc element_name {element} {
  lassign $element kind object
  switch $kind {
    port {
      return $object
    }
    tile {
      lassign $object inst tile_chain
      return "[$inst getName] scan_in\[$tile_chain\]"
    }
    default {
      return [$object getName]
    }
  }
}

# Tracing
# Each chain is followed from scan_in[k] to scan_out[k]. A fork, a dead end, a loop or the wrong port stops
# the run, since the flush could not tell what to expect.
set visited [dict create]
set chain_flops [dict create]
set table [open $out/chains.txt w]
set faults {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set length 0
  set latches 0
  set flops {}
  set tiles {}
  set problem ""
  while {$problem eq ""} {
    set elements [expr {$net eq "NULL" ? {} : [next_elements $net $inverted]}]
    if {[llength $elements] == 0} {
      set problem "stops after $length flops"
      break
    } elseif {[llength $elements] > 1} {
      set problem "forks after $length flops into [join [lmap element $elements { element_name $element }] {, }]"
      break
    }
    set element [lindex $elements 0]
    lassign $element kind object inverted
    set name [element_name $element]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        set problem "ends at $name"
      }
      break
    }
    if {[dict exists $visited $name]} {
      set problem "runs into $name, already on chain [dict get $visited $name]"
      break
    }
    dict set visited $name $chain
    switch $kind {
      flop {
        lappend flops $object
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      tile {
        lassign $object inst tile_chain
        lassign [dict get $tile_chains $tile_chain] tile_length tile_inverted
        lappend tiles [$inst getName]
        incr length $tile_length
        set inverted [expr {$inverted ^ $tile_inverted}]
        set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
      }
    }
  }
  if {$problem ne ""} {
    lappend faults "chain $chain $problem"
    continue
  }

  # The tiles must follow their index order.
  set tile_order [lmap name $tiles { regsub -all {[^0-9]} $name {} }]
  if {[llength $tiles] && $tile_order ne [lsort -integer $tile_order]} {
    lappend faults "chain $chain passes the tiles in the order $tile_order"
  }

  dict set chain_flops $chain $flops
  puts $table "$chain $length $inverted"
  set summary "chain $chain: $length flops"
  if {[llength $tiles]} {
    append summary ", [expr {$length - [llength $flops]}] of them in [llength $tiles] tiles"
  }
  if {$latches == 1} {
    append summary ", ends in a lockup latch"
  } elseif {$latches > 1} {
    append summary ", $latches lockup latches"
  }
  puts "$summary, [expr {$inverted ? "inverted" : "not inverted"}]"
}
close $table

# Every scan flop must be on a chain, or the flush would not see it. Spare flops (spare_c*) whose clock is still
# on their cluster's low tie are on no chain and are left out. A spare flop that a metal fix has clocked is a
# register like any other and must be on a chain.
set scan_flops 0
set chained 0
set spare_flops 0
set unused_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_c* [$inst getName]] && $clock_net ne "NULL"
      && [string match spare_c*_lo [$clock_net getName]]} {
    incr spare_flops
    dict set unused_spares [$inst getName] 1
    continue
  }
  incr scan_flops
  incr chained [dict exists $visited [$inst getName]]
}
set summary "$chained of $scan_flops scan flops on the chains"
if {$spare_flops} {
  append summary ", $spare_flops spare flops left out"
}
puts $summary
if {$chained < $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
set chained_spares [lmap name [dict keys $visited] {
  expr {[dict exists $unused_spares $name] ? $name : [continue]}
}]
if {[llength $chained_spares]} {
  lappend faults "spare flops on a chain: [lrange $chained_spares 0 2]"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "TRACE FAIL $fault"
  }
  exit 1
}

# A test case may damage the netlist here, after the chains it must match were traced.
if {[info exists ::env(SCAN_FLUSH_CASE)]} {
  source $::env(SCAN_FLUSH_CASE)
}

# Port names
# A net that kept a port's name after the port moved to another net would be written as that port, so
# it is renamed first (the tile chain ends at the top, which now feed a register).
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[regsub -all {[^A-Za-z0-9]} [$net getName] _]net"
  }
}

write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $out/netlist.v
