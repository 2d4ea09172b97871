# Picture of a placed or routed DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Cell outlines only: rails and straps would hide them.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
