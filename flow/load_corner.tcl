# ==============================================================================
# load_corner.tcl : libraries at one corner, as sign-off times them
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Liberty of the one corner
# ------------------------------------------------------------------------------

set corner $::env(ECO_CORNER)
set tag    [dict get {slow SS fast FF} $corner]
define_corners $corner
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
