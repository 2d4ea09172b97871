# Netlist of a placed database for the equivalence check
# The scan outputs go, as in the reference. Chains are stitched after placement, so the open scan inputs
# are tied low in this copy, which changes nothing while scan_en is held at 0.

read_db $::env(EQUIVALENCE_DATABASE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

set tie_net [odb::dbNet_create $block scan_tie]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie_cell]
[$tie findITerm L] connect $tie_net
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $tie_net
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIVALENCE_NETLIST)
