# ==============================================================================
# load_corners.tcl : libraries at the slow and fast corners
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
# Liberty, slow and fast
# ------------------------------------------------------------------------------

# The macros have a typical view only, which serves both corners under the
# macro derates of the constraints.
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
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
}
