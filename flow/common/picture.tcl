# VIEWS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[string match gmc_top* [file tail $::env(FLOW_DIR)]]} {
  foreach partition {gmc_slice gmc_dist} {
    read_lef $::env(ABSTRACT_DIR)/$partition.lef
  }
}
read_def $::env(FLOW_DIR)/$::env(PICTURE_STAGE).def

# PICTURE
# Supply wires are hidden so that cells and macros stay visible, and signal
# wires are drawn only where asked.
set signal_wires [expr {[info exists ::env(PICTURE_WIRES)] ? "true" : "false"}]
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list Nets/Signal $signal_wires] \
  $::env(FLOW_DIR)/$::env(PICTURE_STAGE).png
