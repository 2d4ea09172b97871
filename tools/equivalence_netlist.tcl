# Netlist of a placed database for the equivalence check
# The scan outputs go, as in the reference. That leaves the chains' lockup latches and port buffers without
# a load, and the checker compares nothing behind them.

read_db $::env(EQUIVALENCE_DATABASE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIVALENCE_NETLIST)
