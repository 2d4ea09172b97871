# mocoa_fie global placement, timed at the slow corner

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

read_db $results/pins.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)
# Placement is timed as functional sign-off times it, with scan_en low. The SDC leaves the enable
# free, so that hold repair after the clock tree still sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Delay cells are kept for hold repair. As slew or timing buffers they cost about 200 ps a stage.
set_dont_use [get_lib_cells */HB*]

# Placement
# The channels are narrow and full of pins, so the density stays moderate.
global_placement -timing_driven -density $::env(MOCOA_FIE_DENSITY) -keep_resize_below_overflow 0

# Scan chains
# The flops of each clock domain are taken along a serpentine over 20 um bands and cut into chains of
# equal length: chains 0 to 4 hold the clk flops and chain 5 the pclk flops. A flop's domain is the
# port that its clock comes from, through the clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set band [expr {$y / (20 * $dbu)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $port [list $band $along $inst]
}

set chains {}
foreach {port first count} {clk 0 5 pclk 5 1} {
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]] {
    lappend flops [lindex $entry 2]
  }
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend chains [expr {$first + $k}] [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  }
}

foreach {chain flops} $chains {
  # A chain must not end on the first stage of a synchronizer, whose output only the second stage reads.
  if {[string match *stage1_q* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL drove scan_out low through a buffer, which drives nothing once the chain end takes the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $previous
  set driver [$constant getFirstOutput]
  if {$driver ne "NULL" && [llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $constant
  }
  puts "scan chain $chain: [llength $flops] flops"
}

# Tile chain retiming
# A tile's chains leave it from lockup latches that release at the falling edge, so a hop to the next tile
# has half a period. That is too short for the scan_out budget behind tile 15, for the hops from tile 1 to 2
# and from tile 7 to 8, which cross the memory block (about 280 um), and, once the tiles' clocks differ by
# some 30 ps, for the hops of about 126 um between tiles side by side. A flop on clk, halfway along, is put
# into every hop over hop_limit and after tile 15. Only the hops between tiles stacked in one column stay
# as they are, so every tile chain is thirteen bits longer. Each flop inverts, like the scan flops.
set hop_limit 100.0
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_tile" && [regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 16} {
  error "expected 16 tiles for the tile chains, found [dict size $tiles]"
}
set clock_net [[$block findBTerm clk] getNet]
set retime_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop takes the chain's net at D and drives the load, which it takes off that net, from QN.
proc insert_retime_flop {name net load load_box} {
  global block clock_net retime_master
  set source_box [[$net getFirstOutput] getBBox]
  set flop [odb::dbInst_create $block $retime_master $name]
  [$flop findITerm CLK] connect $clock_net
  $load disconnect
  [$flop findITerm D] connect $net
  set output [odb::dbNet_create $block ${name}_q]
  [$flop findITerm QN] connect $output
  $load connect $output
  lassign [center_of $source_box] x0 y0
  lassign [center_of $load_box] x1 y1
  $flop setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $flop setPlacementStatus PLACED
}

set retimed 0
for {set k 0} {$k < 8} {incr k} {
  for {set index 0} {$index < 15} {incr index} {
    set chain_out [[dict get $tiles $index] findITerm "scan_out\[$k\]"]
    set chain_in [[dict get $tiles [expr {$index + 1}]] findITerm "scan_in\[$k\]"]
    set net [$chain_out getNet]
    if {$net ne [$chain_in getNet]} {
      error "tile $index scan_out\[$k\] does not drive tile [expr {$index + 1}]"
    }
    set box [$chain_in getBBox]
    lassign [center_of [$chain_out getBBox]] x0 y0
    lassign [center_of $box] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $hop_limit} {
      insert_retime_flop "scan_hop_retime_${index}_$k" $net $chain_in $box
      incr retimed
    }
  }

  set port [$block findBTerm "scan_out\[[expr {6 + $k}]\]"]
  set net [[[dict get $tiles 15] findITerm "scan_out\[$k\]"] getNet]
  if {[$port getNet] ne $net} {
    error "scan_out\[[expr {6 + $k}]\] is not on tile 15's scan_out\[$k\]"
  }
  # The tile's net keeps the port's name otherwise, and a netlist would then drive the port twice.
  $net rename "tile_chain_end_$k"
  insert_retime_flop "scan_out_retime_$k" $net $port [$port getBBox]
  incr retimed
}
puts "tile chains: $retimed retiming flops on clk"

# Top chain outputs
# A speed grade may end each of the top's own chains on clk in a retiming flop beside its scan output. At
# 833 ps the last flop of a chain, wherever the cut of the serpentine leaves it, can lie too far from its
# port for the tester's 470 ps, and a whole cycle then lies between it and the retiming flop.
set retime_scan_outputs 0
if {[info exists ::env(MOCOA_FIE_GRADE_SETTINGS)]} {
  source $::env(MOCOA_FIE_GRADE_SETTINGS)
}
if {$retime_scan_outputs} {
  for {set k 0} {$k < 5} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    $net rename "top_chain_end_$k"
    insert_retime_flop "scan_out_retime_top_$k" $net $port [$port getBBox]
    set flop [$block findInst "scan_out_retime_top_$k"]
    lassign [center_of [$port getBBox]] x y
    $flop setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
  }
  puts "top chains: 5 retiming flops beside their scan outputs"
}

# Top chain inputs
# Sign-off counts the first flop of a chain as a register of its scan input, and at 833 ps a first flop on a
# late leaf lay 63 ps after the mean, beyond the 41.7 ps that it allows. A speed grade may start each of the
# top's own chains on clk with a retiming flop halfway to its first flop.
set retime_scan_inputs 0
if {[info exists ::env(MOCOA_FIE_GRADE_SETTINGS)]} {
  source $::env(MOCOA_FIE_GRADE_SETTINGS)
}
if {$retime_scan_inputs} {
  for {set k 0} {$k < 5} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan_in\[$k\] reaches [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set flop [odb::dbInst_create $block $retime_master "scan_in_retime_top_$k"]
    [$flop findITerm CLK] connect $clock_net
    $load disconnect
    [$flop findITerm D] connect $net
    set output [odb::dbNet_create $block "scan_in_retime_top_${k}_q"]
    [$flop findITerm QN] connect $output
    $load connect $output
    lassign [center_of [$port getBBox]] x0 y0
    lassign [center_of [[$load getInst] getBBox]] x1 y1
    $flop setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $flop setPlacementStatus PLACED
  }
  puts "top chains: 5 retiming flops beside their scan inputs"
}

# Tile chain outputs
# The latch behind each tile's scan_out pin drives it weakly (400 ps of slew into 20 fF), so a buffer stands
# right at the pin, kept by the repairs, and no routed wire lies between the two.
set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {index tile} $tiles {
  for {set k 0} {$k < 8} {incr k} {
    set pin [$tile findITerm "scan_out\[$k\]"]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $pin_buffer "scan_out_buffer_${index}_$k"]
    $pin disconnect
    set pin_net [odb::dbNet_create $block "scan_out_pin_${index}_$k"]
    $pin connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    lassign [center_of [$pin getBBox]] x y
    $buffer setLocation $x [expr {$y + round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
  }
}

# Port buffers, slew, load and fanout repair, then legal rows
# scan_en is freed for these steps, so that it gets its port buffer and a buffer tree like any other.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# The chains were stitched after the timed placement, so their hops and the ports at their ends are
# buffered here. The scan input pins are timed in every mode, since the twins' setup arcs carry no condition.
repair_timing -setup
detailed_placement
check_placement

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
