# mocoa_fie clock trees for clk and pclk, then setup and hold repair at the slow and fast corners

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

set corners {slow fast}
read_db $results/placed.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The tree is routed on M4 to M7. Its estimate takes M5, which has about a third of the resistance that
# the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock pins
# They leave the tree while it is built and join it afterwards (below). Left on it, they would form a macro
# tree of their own, balanced apart from the registers that drive their inputs.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend srams $inst
    $pin disconnect
  }
}

source [file dirname [info script]]/clock_feed.tcl
source tools/mocoa_fie_hooks.tcl

# Drive a clock pin from a new buffer at the given place. The buffer takes the pin's place on its net.
proc buffer_clock_pin {pin name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [$pin getNet]
  $pin disconnect
  if {$net ne "NULL"} {
    [$buffer findITerm A] connect $net
  }
  set pin_net [odb::dbNet_create $block clknet_$name]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tile clock pins
# Each tile's clk pin gets a buffer of its own just below it, so the tree's wires end in the channel and the
# pin sees a sharp edge. Leaf buffers shared by two tiles sat up to 75 um from a pin, round the tile, which
# gave 80 ps of slew. The builder times through these buffers into the tiles' own trees.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_tile" && [regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    set pin [$inst findITerm clk]
    lassign [center_of [$pin getBBox]] x y
    buffer_clock_pin $pin tile_$index BUFx6f_ASAP7_75t_L $x [expr {$y - round(2 * $dbu)}]
  }
}
detailed_placement

# Trees
# The tiles' views carry the delay of their own trees (about 145 ps at SS), which the builder counts when
# it balances them against the top's registers. The slew aim is at the slow corner, so the clock pins stay
# under 60 ps at the typical corner with room for the routed wires. Skew is bound to 30 ps and a leaf
# cluster spans 40 um at most.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
mocoa_fie_clock_trees BUFx16f_ASAP7_75t_L $clock_buffers 30 60 40
report_cts -out_file $reports/cts_tree.rpt
estimate_parasitics -placement

# Clock gates
# The builder drives a clock gate early, from a higher level of the tree and up to 110 um away, which gave
# 93 ps of slew at its CLK pin. A gate over 30 um from its driver gets a buffer of its own beside it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [center_of [$pin getBBox]] x1 y1
  lassign [center_of [[[[$pin getNet] getFirstOutput] getInst] getBBox]] x0 y0
  if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > 30.0} {
    buffer_clock_pin $pin gate_$gate_buffers BUFx6f_ASAP7_75t_L $x1 $y1
    incr gate_buffers
  }
}
puts "$gate_buffers clock gates buffered"
detailed_placement
estimate_parasitics -placement

# Tiles and SRAMs on the register tree
# The builder left the tiles' registers up to 75 ps apart, the near ones early, so every tile and SRAM clock
# buffer is fed again by hand (clock_feed.tcl). Every SRAM input needs 50 ps of hold in the SRAM views, and a
# lead of 50 ps buys most of it for as much setup, where the SRAM inputs have room. An SRAM's 25 fF on a
# shared tree net gave 166 ps of slew, so each SRAM gets a buffer of its own.
set tile_table [insertion_table $::env(FIE_TILE_LIB)]
set sram_lead 50.0
set feed_reach 40.0
set port_late_offset 20.0

# Speed grade settings, which may change the feed and the port offset below
if {[info exists ::env(MOCOA_FIE_GRADE_SETTINGS)]} {
  source $::env(MOCOA_FIE_GRADE_SETTINGS)
}

set count 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  buffer_clock_pin $pin sram_$count BUFx8_ASAP7_75t_L {*}[center_of [$pin getBBox]]
  incr count
}
detailed_placement
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  puts "feed round $round: [feed_macro_clocks] clock buffers fed from another net"
}
puts "[remove_idle_clock_buffers] idle tree buffers removed"
if {[info exists sram_early_gap]} {
  estimate_parasitics -placement
  puts "early SRAMs: [delay_early_srams] given a second clock buffer"
  detailed_placement
}

# Output port registers 20 ps after the mean, on the side that their budget favours (clock_feed.tcl), well
# inside the 47 ps that sign-off allows them. Input port registers stay at the mean: one level up the tree
# is some 40 ps, too close to that limit, and a buffer back down left them within 20 ps of where they were.
estimate_parasitics -placement
puts "port registers: [offset_port_registers 0.0 $port_late_offset BUFx4_ASAP7_75t_L 22.0] clock buffers added"
detailed_placement
estimate_parasitics -placement
report_port_registers

# Clock slew
# The fed buffers and some long leaves load tree nets beyond the builder's aim. The driver of each net
# with a clock pin over clock_slew at the slow corner is sized up, which leaves room for the routed wires.
set clock_slew 55.0
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {![string match clkbuf* [$inst getName]] || $size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $clock_slew} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "clock slew round $round: $resized tree buffers sized up"
  if {$resized == 0} {
    break
  }
}

estimate_parasitics -placement
report_macro_clocks

# Scan chains in clock-leaf order
# Placement stitched the chains before the tree. Taken again leaf by leaf, with a lockup latch wherever a
# hop leaves one leaf net for another, the hops need no hold cells (scan_order.tcl).
source [file dirname [info script]]/scan_order.tcl
restitch_scan_chains DLLx1_ASAP7_75t_R
detailed_placement

# Port budgets follow the tree
# at_mean_arrival now gives each port delay the register at the mean clock arrival as its reference pin.
set ::clock_tree_built 1
read_sdc $::env(MOCOA_FIE_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew -include_internal_latency >> $reports/cts_latency.rpt

# Setup repair, timed as functional sign-off times it
# The repair keeps the tree and the registers where they are. Its last steps skew the clock of late
# registers, which gave a broadcast register 138 ps of clock slew.
set_case_analysis 0 [get_ports scan_en]
repair_design
mocoa_fie_repair_setup [expr {[info exists tree_repair_few_cells] && $tree_repair_few_cells}]

# Hold repair
# scan_en stays low, as sign-off holds it in each mode. The scan flops time their SI pins whatever the
# enable, so the chain hops are repaired all the same, while the enable's own paths, which no mode times,
# would cost some 2,000 delay cells. The delay cells, which placement keeps from buffering, serve here, and
# a margin covers the change from estimated to extracted wires.
unset_dont_use [get_lib_cells */HB*]
report_checks -path_delay min -scenes fast -group_path_count 5000 -format end -digits 1 \
  > $reports/cts_hold_before.rpt
set before [llength [$block getInsts]]
mocoa_fie_repair_hold 10
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement

# Timing
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_summary.rpt
foreach name $corners {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $name [sta::worst_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}
report_tns -digits 1 >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

# Spares
# A speed grade places its spare clusters and REVISION tie pairs here, after the trees and their repairs,
# since placed spares held against the legalizer made the tree builder cut its leaves in half.
if {[info exists ::env(SPARE_PLAN)]} {
  source flow/common/spares.tcl
}

write_db $results/cts.odb
