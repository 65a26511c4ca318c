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

# The supply straps would hide the cells, so the picture leaves them out.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
