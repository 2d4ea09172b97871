# ECO of the routed top of 2.1: axi_arvalid, axi_awvalid and axi_wvalid masked by the rst_n pin
# eco/fixes-2.1.patch puts an AND gate with rst_n after each of the three valid registers. Here each port
# buffer takes a new NOR2 of the register's inverted output and of rst_n through one new inverter, as the
# synthesis of the patched sources has it. Only the new cells move, and only the changed nets are routed.

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/route.odb
source flow/mocoa_fie/libraries.tcl
source tools/mocoa_fie_hooks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

# The port's buffer, the inverter in front of it and the register's inverted output that feeds that
proc port_chain {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[driver_of $port_net] getInst]
  set buffer_net [[$buffer findITerm A] getNet]
  set inverter [[driver_of $buffer_net] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "eco: $port is driven through [[$inverter getMaster] getName], not an inverter"
  }
  set register_net [[$inverter findITerm A] getNet]
  set register [[driver_of $register_net] getInst]
  if {![string match DFFHQN* [[$register getMaster] getName]] && ![string match SDFH* [[$register getMaster] getName]]} {
    error "eco: $port comes from [$register getName], not from a register"
  }
  list $buffer $buffer_net $inverter $register_net [$register getName]
}

# A new cell beside another, left to the legalizer
proc new_cell {name master beside} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$beside getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

global_route -start_incremental

# rst_n, inverted beside its input buffer
set rst_net [[$block findBTerm rst_n] getNet]
set rst_buffer [lindex [lmap iterm [$rst_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set rst_buffered [[$rst_buffer findITerm Y] getNet]
set rst_inverter [new_cell eco_rst_n_inv INVx2_ASAP7_75t_R $rst_buffer]
set rst_low [odb::dbNet_create $block eco_rst_n_low]
[$rst_inverter findITerm A] connect $rst_buffered
[$rst_inverter findITerm Y] connect $rst_low
set touched [list $rst_buffered $rst_low]
set new_cells [list $rst_inverter]
set registers [dict create]

# Each valid: port buffer <- NOR2 (register's inverted output, rst_n low)
foreach port {axi_arvalid axi_awvalid axi_wvalid} {
  lassign [port_chain $port] buffer buffer_net inverter register_net register
  set gate [new_cell eco_${port}_mask NOR2x1_ASAP7_75t_R $buffer]
  set masked [odb::dbNet_create $block eco_${port}_masked]
  [$gate findITerm A] connect $register_net
  [$gate findITerm B] connect $rst_low
  [$gate findITerm Y] connect $masked
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $masked
  lappend touched $register_net $masked $buffer_net
  lappend new_cells $gate
  dict set registers $port $register
  puts "eco: $port from $register through [$gate getName], [$inverter getName] left to [llength [$buffer_net getITerms]] pins"

  # Inverter with nothing left to drive: the valid of a channel that the engine does not read back
  if {[llength [$buffer_net getITerms]] == 1} {
    set touched [lsearch -all -inline -not -exact $touched $buffer_net]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $buffer_net
    puts "eco: $port: its inverter drove nothing else and is removed"
  }
}

# Legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "eco: %s at (%.3f, %.3f)" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Routing of the changed nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1

# Timing of the new paths on the extracted wires, as functional sign-off times them: from rst_n, and from
# the valid registers. The whole top's slack is sign-off's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]
foreach port {axi_arvalid axi_awvalid axi_wvalid} {
  foreach {from check corner} {rst_n max slow register max slow register min fast} {
    set source [expr {$from eq "register" ? [get_cells [dict get $registers $port]] : [get_ports $from]}]
    set path [lindex [find_timing_paths -path_delay $check -scenes $corner -from $source -to [get_ports $port]] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "eco timing %s %s from %s: arrival %.1f ps, slack %.1f ps" $port [dict get {max setup min hold} $check] \
      $start [get_property $path arrival] $slack]
    if {$slack < 0} {
      error "eco: $port misses [dict get {max setup min hold} $check] by [expr {-$slack}] ps"
    }
  }
}

write_db $results/eco.odb
