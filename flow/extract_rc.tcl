# ==============================================================================
# extract_rc.tcl : parasitics of a routed layout, open extractor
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
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take the platform's
# RC settings, which are in kilohms.
set settings [open $::env(SET_RC_TCL)]
foreach line [split [read $settings] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
