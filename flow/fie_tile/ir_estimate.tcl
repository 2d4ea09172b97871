# Static IR drop of a placed tile on its grid, at the power that a fixed input activity gives at SS
# The activity is not the workload's, so the figures serve only to compare grids on the same netlist.

source flow/common/platform.tcl
read_db $::env(IR_ESTIMATE_DB)
read_sdc $::env(FIE_TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}
