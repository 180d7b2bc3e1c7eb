# ==============================================================================
# picture.tcl : layout picture from a DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 $::env(PICTURE)
