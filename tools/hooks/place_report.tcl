# ==============================================================================
# place_report.tcl : laypnr hook, failing paths after placement
# ==============================================================================

# laypnr tells by register whether logic, wire or skew makes a path late.
report_failing_paths -format tsv -slack_max 0 -max_count 500 \
  -file $::env(RESULTS_DIR)/3_place_failing.tsv
report_logic_depth_histogram -num_bins 12 -exclude_buffers > $::env(RESULTS_DIR)/3_place_depth.rpt
