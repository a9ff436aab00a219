set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BFR_DEF)

set options {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
if {[info exists ::env(BFR_ROUTED)]} {
  # routed layout with its signal and clock wires, fill cells left out
  lappend options -display_option {{Instances/Physical/*} false}
} else {
  # macros, keep-out and the density of the cells, which are too small to draw at this width
  lappend options -display_option {{Misc/Instances/*} false} -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Instances/Physical/*} false}
}
save_image -width 800 {*}$options $::env(BFR_IMAGE)
