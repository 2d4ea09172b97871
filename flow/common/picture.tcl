# Picture of a placed or routed DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Layers
# A placement is drawn with cell outlines only, since rails and straps would hide them. A routed tile is
# drawn with its signal layers, without the supply nets and M1, which would cover the whole core.
set options {}
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach layer {M1 V1} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
  }
}

# Microns a pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
