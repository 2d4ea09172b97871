# The router's rule check of a top's DEF, for the comparison of the metal fix with its start

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
read_def $::env(DRC_DEF)
drt::check_drc -output_file $::env(DRC_OUT)
