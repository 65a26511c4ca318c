set platform [file join $::env(FLOW_HOME) platforms asap7]
source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_IMAGE_DEF)

# The upper straps would hide the cells and the signal wires.
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} -display_option {Layers/V7 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(FLOW_IMAGE)
