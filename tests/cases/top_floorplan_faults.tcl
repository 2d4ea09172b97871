# Bad input for scripts/check_floorplan_top.tcl: floorplan and scan faults on a good placed top.
# The check must fail on each of them (make check-mocoa_fie), with these lines among others:
#   FAIL g_tile\[0\].u_tile: channel to the east is 14.180 um
#   FAIL pin frame_done at (400.788, 127.475) is on the notch edge
#   FAIL u_window.g_pair\[0\].u_a_even.u_ram blocks the pin edge of u_window.g_pair\[0\].u_a_odd.u_ram
#   FAIL the hold room in front of u_output.u_sram_0.u_ram is open to logic
#   FAIL scan chain K does not reach scan_out[K], for the chain K that holds the opened flop
#   FAIL tile chain 0 does not reach scan_out[6] from scan_out_retime_0
#   FAIL scan chain 1 does not end in a retiming flop, where the top's chains are retimed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Widen a channel by moving the first tile 2.3 um west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_tile" && [regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]
      && $index == 0} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - round(2.3 * $dbu)}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# Put a sideband pin in the middle of the notch's south edge
set die [$block getDieArea]
set pin_x [expr {3 * [$die xMax] / 4}]
set pin_x [expr {$pin_x - $pin_x % 12}]
set pin_top [expr {[$die yMax] / 2}]
set bpin [lindex [[$block findBTerm frame_done] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm frame_done]]
odb::dbBox_create $bpin $layer $pin_x [expr {$pin_top - 100}] [expr {$pin_x + 24}] $pin_top
$bpin setPlacementStatus PLACED

# Turn the first even window SRAM so that its pins face away from its pair
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# Open the hold band of the lower output SRAM to logic
set sram [$block findInst u_output.u_sram_0.u_ram]
set band {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMax] == [[$sram getBBox] xMin] && [$box yMin] == [[$sram getBBox] yMin]} {
    lappend band $blockage
  }
}
foreach blockage $band {
  odb::dbBlockage_destroy $blockage
}

# Cut a scan chain by opening one scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_seq.* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Take scan_out[6] straight from tile 15, past the end flop of tile chain 0
set flop [$block findInst scan_out_retime_0]
set port [$block findBTerm "scan_out\[6\]"]
$port disconnect
$port connect [[$flop findITerm D] getNet]

# Take the retiming flop off the end of the top's chain 1, where the chains have one
set flop [$block findInst scan_out_retime_top_1]
if {$flop ne "NULL"} {
  [$flop findITerm D] disconnect
}
