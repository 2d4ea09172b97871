# mocoa_fie fill, then the finished layout, its netlist and parasitics

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

read_db $results/$::env(MOCOA_FIE_FILL_DB)

# Fill
# Decaps where they fit and plain fillers in the last gaps, each in the threshold flavour of its neighbours,
# since the flavours differ in their implant layers.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $reports/fill_drc.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
