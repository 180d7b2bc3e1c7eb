# ==============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/5_eco_rc.odb

# The platform leaves M8 and M9 without resistance, which stops any analysis
# of the grid, so they take the extraction rules' values.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

# The final timing reads the open extractor's parasitics, as sign-off does,
# and the constraints after them, so that the port budgets take their
# reference register at the extracted clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_SPEF)
}
file copy -force $::env(FINAL_SPEF) $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

write_clock_report  $results/6_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_electrical.rpt
report_design_area > $results/6_final_area.rpt
write_cell_report $results/6_final_cells.rpt

# ------------------------------------------------------------------------------
# Database, layout and netlist
# ------------------------------------------------------------------------------

write_db  $results/6_final.odb
write_def $results/6_final.def

# Taps, fillers and decaps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
