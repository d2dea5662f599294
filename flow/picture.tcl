# Layout picture from a DEF, for OpenROAD's GUI in offscreen mode

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$::env(BANK_MACRO).lef
read_def $::env(PICTURE_DEF)

# By default cells and the top supply layers only, so the banks, the slices and the notch stand out
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden_layers $::env(PICTURE_HIDDEN)
}
set options {}
foreach layer $hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
