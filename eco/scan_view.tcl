# Scan view of the released top: for every register, latch, clock gate and tile, the source of each input
# pin that the layout wired (through buffers, with the count of inverters), written as a Tcl list for the
# target netlist of the ECO

set results $::env(ECO_RESULTS)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc source_of {net} {
  set inverted 0
  while 1 {
    if {$net eq "NULL"} {
      return [list open {} $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list open [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list pin "[$inst getName] [[$driver getMTerm] getName]" $inverted]
    }
  }
}

set view {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "BLOCK" && ![regexp {^(SDFH|DFF|DLL|DHL|ICG)} $name]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK" && ![regexp {^scan_} $pin]} {
      continue
    }
    lappend pins $pin [source_of [$iterm getNet]]
  }
  lappend view [list [$inst getName] $name $pins]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
    lappend ports [$bterm getName] [source_of [$bterm getNet]]
  }
}

set out [open $results/scan_view.tcl w]
puts $out [list set released_cells $view]
puts $out [list set released_ports $ports]
close $out
puts "scan view: [llength $view] cells, [expr {[llength $ports] / 2}] scan outputs"
