# Breaks the placed tile on purpose: px_data[0] on the south edge, a store register out of its band, a flop off
# scan_en, a scan chain cut open and 600 more buffers in the core.

set block [ord::get_db_block]
place_pin -pin_name px_data\[0\] -layer M5 -location {0.744 0.12} -pin_size {0.024 0.24}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_store_a.g_entry\[7\].entry_q\[12\]*} $name]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [[$block getCoreArea] yMin]
  }
  if {[string match {u_blend.done_q*} $name]} {
    [$inst findITerm SE] disconnect
  }
  if {[string match {u_store_a.g_entry\[3\].entry_q\[13\]*} $name]} {
    [$inst findITerm SI] disconnect
  }
}

set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 600} {incr index} {
  set inst [odb::dbInst_create $block $master fault_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
