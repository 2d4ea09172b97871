# Decap and filler cells in every gap of the rows, then the netlist and parasitics of the finished tile

source flow/common/platform.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/9_route.odb
set reports $::env(FIE_TILE_BUILD)/reports

# Fill
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/fill_drc.rpt

write_db $::env(FIE_TILE_BUILD)/10_fill.odb
write_def $::env(FIE_TILE_BUILD)/10_fill.def

# Netlist and parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
file mkdir $::env(FIE_TILE_BUILD)/views
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(FIE_TILE_BUILD)/views/fie_tile.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FIE_TILE_BUILD)/views/fie_tile.spef
