# Picture of the placed or routed top, in OpenROAD

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(FIE_TILE_LEF)
set routed [info exists ::env(MOCOA_FIE_PICTURE_DEF)]
read_def $results/[expr {$routed ? $::env(MOCOA_FIE_PICTURE_DEF) : "placed.def"}]

# A placement is drawn with outlines and its density, without wires. A routed top is drawn with its signal
# wires, without the supply nets and M1, which would cover it.
set options {}
if {$routed} {
  foreach layer {M1 V1} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  save_image -resolution 1.0 {*}$options $::env(MOCOA_FIE_PICTURE)
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option [list "Heat Maps/Placement Density" true]
  save_image -resolution 0.7 {*}$options $::env(MOCOA_FIE_PICTURE)
}
