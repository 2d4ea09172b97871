# Timing views at the slow corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach view [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $view
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(FIE_TILE_LIB)
