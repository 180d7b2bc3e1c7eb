# ==============================================================================
# views.tcl : LEF abstract and one corner's Liberty model
# ==============================================================================

# Each corner's model is written in a session of its own, since with several
# corners loaded a block's fast model takes the slow clock-to-output. The
# constraints leave out the inputs' driving cell, which the model would count
# into every arc.
source $::env(FLOW_DIR)/load_corner.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(RESULTS_DIR)/views
file mkdir $views
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc [open $views/hwc_func_views.sdc w]
puts $sdc [regsub -all -line {^set_driving_cell .*$} $text {}]
close $sdc

set ::clock_tree_built 1
read_sdc $views/hwc_func_views.sdc

write_timing_model -library_name hwc_$corner -cell_name hwc $views/hwc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/hwc.lef
}
