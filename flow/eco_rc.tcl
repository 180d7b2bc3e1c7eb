# ==============================================================================
# eco_rc.tcl : timing ECO on the open extractor's parasitics
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $cts_routing_layers

set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------------------
# Repair on the open extractor's parasitics
# ------------------------------------------------------------------------------

# The router's own extraction read a gated clock subtree up to 17 ps earlier
# and a port budget's reference register 9 ps earlier than sign-off's open
# extractor does (run 13), so the last repair times the wires as sign-off
# will. Both corners take the one set of extraction rules.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts [format "eco_rc: worst setup %.2f ps, hold %.2f ps before" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set eco_rc_setup_margin 2
set eco_rc_hold_margin  2

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_rc_setup_margin
repair_timing -hold -hold_margin $eco_rc_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/5_eco_rc_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $route_seed -verbose 1

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $results/5_eco_rc_antenna.rpt]
puts "eco_rc: $antennas antenna violations"
drt::check_drc -output_file $results/5_eco_rc_drc_final.rpt

write_db  $results/5_eco_rc.odb
write_def $results/5_eco_rc.def
