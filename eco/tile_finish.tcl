# Fill of the tile with its spares, and the finished layout with its netlist and parasitics

source flow/common/platform.tcl
source flow/fie_tile/settings.tcl

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
read_db $results/eco_routed.odb

filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/fill_drc.rpt

write_db $results/final.odb
write_def $results/final.def
file mkdir $results/views
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/views/fie_tile.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views/fie_tile.spef
