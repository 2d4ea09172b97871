# Metal-only ECO of the top: the spliced layout as a database, its netlist and parasitics, its timing before any
# repair (none may be made), and the router's rule check on the whole die

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
read_def $results/final.def

set corners {slow fast}
source flow/mocoa_fie/libraries.tcl
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules

# Timing on extracted wires, functional and with scan_en low as in the ECO of release 1.2, then in shift
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_case_analysis 0 [get_ports scan_en]
foreach {corner check} {slow max fast min} {
  set slack [sta::worst_slack -$check -scene $corner]
  puts [format "metal timing: %s %s %.1f ps" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
}
report_checks -path_delay min -scene fast -through [get_pins spare_c14_*/*] -format full_clock_expanded \
  -group_path_count 6 > $reports/metal_spare_hold.rpt
report_checks -path_delay max -scene slow -through [get_pins spare_c14_*/*] -format full_clock_expanded \
  -group_path_count 6 > $reports/metal_spare_setup.rpt

drt::check_drc -output_file $reports/metal_drc.rpt

write_db $results/final.odb
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/final.v
write_spef $results/final.spef
