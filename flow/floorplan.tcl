# ==============================================================================
# floorplan.tcl : outline, macros, taps, pins, grid and scan swap
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Macros, taps and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/macros.tcl

# Row pieces under the least length get no tap, so they are dropped and the
# narrow channels carry wires only.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $min_row_length

source $::env(FLOW_DIR)/pins.tcl

# ------------------------------------------------------------------------------
# Scan flops and power grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
