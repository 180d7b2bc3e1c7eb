# ==============================================================================
# final_picture.tcl : small picture of the routed layout
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid and the fillers would hide the cells and routes at this size.
set options {}
foreach {option value} $final_picture_options {
  lappend options -display_option [list $option $value]
}
save_image -width $final_picture_width {*}$options $::env(PICTURE)
