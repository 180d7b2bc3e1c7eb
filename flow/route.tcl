# ==============================================================================
# route.tcl : global route, antennas, detailed route and fill
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $cts_routing_layers

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow. On
# overflow the run stops here and leaves the congestion report.
file delete -force $results/5_route_congestion.rpt
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
if {[catch {global_route -congestion_report_file $results/5_route_congestion.rpt} message]} {
  puts "route: global route overflows, detailed routing not started"
  puts "route: $message"
  exit 1
}
puts "route: global route without overflow"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $results/5_route_congestion.rpt} message]} {
  puts "route: global route overflows after repair, detailed routing not started"
  puts "route: $message"
  exit 1
}
check_placement
estimate_parasitics -global_routing
write_timing_report $results/5_route_global_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $results/5_route_antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas} {
  repair_antennas -jumper_only -ratio_margin $antenna_ratio_margin
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $results/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $route_seed -verbose 1

# ------------------------------------------------------------------------------
# Hold on routed wires
# ------------------------------------------------------------------------------

# Hold read from the global routes shifts by a few ps once the wires are
# extracted. Ends that miss are repaired once, and only their nets are routed
# again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: worst hold %.2f ps on routed wires" $hold_slack]
if {$hold_slack < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $route_seed -verbose 1
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
  puts [format "route: worst hold %.2f ps after the repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks, database and reports
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $results/5_route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
drt::check_drc -output_file $results/5_route_drc_final.rpt

write_db  $results/5_route.odb
write_def $results/5_route.def

# Shorts that the router leaves would stop extraction, so they are let through
# here. The count above is what judges the route.
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
write_timing_report $results/5_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_route_electrical.rpt
report_design_area > $results/5_route_area.rpt
write_cell_report $results/5_route_cells.rpt
