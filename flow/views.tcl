# ==============================================================================
# views.tcl : LEF abstract, netlists and one corner's Liberty model
# ==============================================================================

# Each corner's model is written in a session of its own, since with several
# corners loaded a block's fast model takes the slow clock-to-output and hides
# hold at the top.
source $::env(FLOW_DIR)/load_corner.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
} else {
  set views $::env(RESULTS_DIR)/views
}
file mkdir $views

# ------------------------------------------------------------------------------
# Constraints without a driving cell on the clock ports
# ------------------------------------------------------------------------------

# A driving cell on a clock port must stay out of the model, where it would
# add to every arc and let the top read hold better than flat timing. The
# functional constraints drive every input with one cell, and here that cell
# goes to every input but clk and hclk. A set_drive 0 on the clocks after the
# constraints would not remove it, because a driving cell hides set_drive.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set found [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$found != 1} {
  error "views: $::env(SDC_FILE) has $found set_driving_cell lines on all inputs, 1 expected"
}
set sdc [open $views/hwc_func_views.sdc w]
puts -nonewline $sdc $text
close $sdc

set ::clock_tree_built 1
read_sdc $views/hwc_func_views.sdc

# Clock ports undriven
foreach port {clk hclk} {
  if {[get_property [get_ports $port] slew_max] != 0} {
    error "views: clock port $port still has a driving cell"
  }
}

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

write_timing_model -corner $corner -library_name hwc_$corner -cell_name hwc $views/hwc_$corner.lib

# ------------------------------------------------------------------------------
# LEF abstract and netlist with physical cells, once
# ------------------------------------------------------------------------------

# The netlist of the final stage leaves out taps, fillers and decaps. This
# one keeps them, with their supply connections, for LVS and power analysis.
if {$corner eq "slow"} {
  write_abstract_lef $views/hwc.lef
  write_verilog -include_pwr_gnd $views/hwc_physical.v
}
