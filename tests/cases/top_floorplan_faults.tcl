# Bad input for scripts/check_floorplan_top.tcl: four floorplan and scan faults on a good placed top.
# The check must fail on each of them (make check-mocoa_fie), with these lines among others:
#   FAIL g_tile\[0\].u_tile: channel to the east is 14.180 um
#   FAIL pin frame_done at (500.000, 149.900) is on neither the south nor the west edge
#   FAIL u_window.g_pair\[0\].u_a_even.u_ram blocks the pin edge of u_window.g_pair\[0\].u_a_odd.u_ram
#   FAIL scan chain 2 does not reach scan_out[2] (the chain that holds the opened flop)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Widen a channel by moving the tile beside the memory block 2.3 um east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_tile" && [regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]
      && $index == 1} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + round(2.3 * $dbu)}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# Put a sideband pin on the notch edge
set bpin [lindex [[$block findBTerm frame_done] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm frame_done]]
odb::dbBox_create $bpin $layer [expr {500 * $dbu}] [expr {150 * $dbu - 100}] [expr {500 * $dbu + 24}] [expr {150 * $dbu}]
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

# Cut a scan chain by opening one scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_seq.* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
