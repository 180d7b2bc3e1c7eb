# ==============================================================================
# final_timing.tcl : final slack at one corner, as sign-off reads it
# ==============================================================================

# Setup is read at the slow corner and hold at the fast corner, each alone,
# because the port budgets take their reference register at the mean clock
# arrival of the corners in the session. With both corners loaded, an output
# of the final drop read 5.8 ps short where the slow corner alone met it.
source $::env(FLOW_DIR)/load_corner.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set side [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $side]
set file $::env(RESULTS_DIR)/6_final_timing_$corner.rpt

set out [open $file w]
puts $out [format "worst %s slack  %10.2f ps" $kind [expr {[sta::worst_slack_cmd $side] * 1e12}]]
puts $out [format "total %s slack  %10.2f ns" $kind [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
puts $out "\n$kind at $corner"
close $out
report_checks -path_delay $side -format slack_only >> $file
report_checks -path_delay $side -group_path_count 10 -format end >> $file
