# Power grid: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps for the top's M7

source flow/common/platform.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/4_slices.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
set column_width [expr {$column_sites * 0.054}]
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_columns * $column_width}] -offset [expr {$column_width - 0.156}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $::env(FIE_TILE_BUILD)/5_pdn.odb
write_def $::env(FIE_TILE_BUILD)/5_pdn.def
