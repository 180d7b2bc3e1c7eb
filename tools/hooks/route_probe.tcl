# ==============================================================================
# route_probe.tcl : laypnr hook, crowded places foreseen after routing
# ==============================================================================

# laypnr routes a copy and lists where detailed routing will leave violations.
check_routability -allow_congestion -report_file $::env(RESULTS_DIR)/3_route_crowded.rpt
