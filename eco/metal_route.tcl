# Metal-only ECO of the top: routes the fix's nets in the scratch copy, where every other net is special and held

set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
read_def $out/scratch.def

# The fix's layers, as the plan gives them
set layers $::env(ECO_ROUTE_LAYERS)
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers end] \
  -output_drc $out/route_drc.rpt -verbose 1
write_def $out/scratch_routed.def
