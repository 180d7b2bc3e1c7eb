# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $cts_routing_layers

set results $::env(RESULTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Repair on the extracted routes
# ------------------------------------------------------------------------------

# The fill goes first, so that new and resized cells find room, and comes back
# once the repaired nets are routed again.
remove_fillers
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
puts [format "eco: worst setup %.2f ps before" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# The repair aims a little past zero, since sign-off extracts the wires anew
# (ECO_SETUP_MARGIN, 5 ps).
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
source $::env(ECO_TCL)

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks, database and reports
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $results/5_eco_antenna.rpt]
puts "eco: $antennas antenna violations"
drt::check_drc -output_file $results/5_eco_drc.rpt

write_db  $results/5_eco.odb
write_def $results/5_eco.def

extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
puts [format "eco: worst setup %.2f ps, hold %.2f ps after" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_timing_report $results/5_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_eco_electrical.rpt
write_cell_report $results/5_eco_cells.rpt
