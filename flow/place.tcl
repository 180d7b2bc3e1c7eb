# ==============================================================================
# place.tcl : global placement, scan stitching and legal placement
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Port buffers and first placement
# ------------------------------------------------------------------------------

buffer_ports

# Repair would otherwise merge some port buffers into its own chains and
# later remove them, leaving a port that meets logic directly.
set_dont_touch [get_cells -quiet {input* output*}]

set placement_aims {-timing_driven}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_aims -routability_driven
}
global_placement {*}$placement_aims -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental {*}$placement_aims -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------------------

# Two steps that PORT_BUFFERS_AT_PINS and PLACE_SETUP_REPAIR switch, both on
# since run 15: port buffers moved next to their pins before repair, and
# setup repair at placement. Run 13 had both off and placed at -56.9 ps
# (base) and -126.4 ps (final drop); run 14 tried them.
if {$::env(PORT_BUFFERS_AT_PINS)} {
  source $::env(FLOW_DIR)/port_buffers.tcl
}

# The west pins stand on every M4 and M6 track, and their buffers, legalized
# edge to edge next to them, left the router no room between the pins' wires
# and the buffers' own: the final drop kept 61 markers at the pins of lanes 2
# and 3 in run 26. Two free sites each side spread the port buffers.
set_placement_padding -instances [get_cells {input* output*}] -left 2 -right 2

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The placed layout missed setup by 56.9 ps (base) and 126.4 ps (final drop)
# at the slow corner (run 13), on paths that cross the die between the lane
# band and the directory and spill columns. Repair at placement sizes and
# buffers them while cells can still move.
if {$::env(PLACE_SETUP_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  detailed_placement
}
check_placement

if {[info exists ::env(POST_DETAIL_PLACE_TCL)]} {
  source $::env(POST_DETAIL_PLACE_TCL)
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(RESULTS_DIR)
report_worst_slack -max                            > $reports/3_place_timing.rpt
report_tns                                        >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area > $reports/3_place_area.rpt

write_db  $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
