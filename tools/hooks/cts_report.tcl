# ==============================================================================
# cts_report.tcl : laypnr hook, failing paths after the clock tree
# ==============================================================================

report_failing_paths -format tsv -slack_max 0 -max_count 500 \
  -file $::env(RESULTS_DIR)/4_cts_failing.tsv
