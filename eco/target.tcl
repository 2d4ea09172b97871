# Target netlist of the ECO: the synthesized netlist of the patched RTL with the released top's scan
# The released registers, clock gates and latches keep the masters that the layout gave them, the cells that
# only the layout added (lockup latches, tile chain retiming flops) come back under their names, and every scan
# pin is wired to the source that it has in the released top. New flops become scan flops with their scan
# input open; the ECO stage stitches them by location. Combinational cells and nets are renamed, so that only
# registers, clock gates, latches and blocks pair with the layout by name.

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
if {[info exists ::env(ECO_BLOCK_LEF)]} {
  read_lef $::env(ECO_BLOCK_LEF)
}
read_verilog $::env(ECO_NETLIST)
link_design mocoa_fie

set db [ord::get_db]
set block [ord::get_db_block]
source $results/scan_view.tcl

# A master swap refuses other pins, so a cell is made anew with its connections.
proc remake {inst master_name} {
  global db block
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set made [odb::dbInst_create $block [$db findMaster $master_name] $name]
  dict for {pin net} $nets {
    [$made findITerm $pin] connect $net
  }
  return $made
}

proc net_of {source} {
  global block
  lassign $source kind where inverted
  if {$inverted} {
    error "target: inverted scan source $source"
  }
  switch $kind {
    port {
      return [[$block findBTerm $where] getNet]
    }
    pin {
      lassign $where inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "target: source $inst_name is not in the netlist"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "target: scan source $source has no driver"
}

# Registers that synthesis named after another cell kind take their released names, since the name's
# suffix only tells how synthesis first mapped the register.
set released_names [dict create]
set released_bases [dict create]
foreach cell $released_cells {
  set name [lindex $cell 0]
  dict set released_names $name 1
  dict set released_bases [regsub {\$_\w+_$} $name {}] $name
}
set renamed_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set base [regsub {\$_\w+_$} $name {}]
  if {![dict exists $released_names $name] && $base ne $name && [dict exists $released_bases $base]} {
    $inst rename [dict get $released_bases $base]
    incr renamed_registers
  }
}
puts "target: $renamed_registers registers take their released names"

# Released cells
set kept 0
set remade 0
set added 0
set wiring {}
foreach cell $released_cells {
  lassign $cell name master_name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    incr added
    lappend wiring $inst $pins
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    set inst [remake $inst $master_name]
    incr remade
  } else {
    incr kept
  }
  set scan_pins {}
  foreach {pin source} $pins {
    if {$pin in {SI SE} || [string match scan_* $pin]} {
      lappend scan_pins $pin $source
    }
  }
  lappend wiring $inst $scan_pins
}

# Scan wiring, once every source exists
foreach {inst pins} $wiring {
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [net_of $source]
  }
}

# Scan outputs: the constant that the RTL drives is left with no load and swept.
foreach {port_name source} $released_ports {
  set port [$block findBTerm $port_name]
  set constant [$port getNet]
  $port disconnect
  $port connect [net_of $source]
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    odb::dbInst_destroy [[$constant getFirstOutput] getInst]
    odb::dbNet_destroy $constant
  }
}

# New flops
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set inst [remake $inst SDFHx${drive}_ASAP7_75t_$vt]
  [$inst findITerm SE] connect $scan_enable
  lappend new_flops [$inst getName]
}

# Unique names for combinational cells and their nets
# The REVISION block of release 1.2 keeps its name, so that the ECO stage finds it.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_names $name] || [$inst getName] in $new_flops || [string match u_revision* $name]} {
    continue
  }
  if {[regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  $inst rename "eco_cell_$renamed"
  incr renamed
}
set net_index 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [$net getName] ni {}} {
    $net rename "eco_net_$net_index"
    incr net_index
  }
}

puts "target: $kept released cells kept, $remade given their released master, $added added from the layout"
puts "target: [llength $new_flops] new flops made scan flops"
puts "target: $renamed combinational cells renamed"
write_verilog $results/target.v
set out [open $results/new_flops.txt w]
puts $out [join [lsort $new_flops] \n]
close $out
