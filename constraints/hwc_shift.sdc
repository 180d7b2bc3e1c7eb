# ==============================================================================
# hwc_shift.sdc : scan shift mode, both clocks at 100 MHz
# ==============================================================================

# Times in ps, loads in fF. Read again after the clock tree with
# ::clock_tree_built set to 1, as the functional constraints are.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en holds every scan flop in shift and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they get twice the cell derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports, clk
# ------------------------------------------------------------------------------

# Every port is budgeted at 40% of the shift period on its own clock. Chain 15
# holds the hclk registers, the other chains the clk registers.
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_in  {scan_en}
set core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set inputs  [concat [get_ports -filter "direction == input"  {lane_* cmd_* axi_*}] [get_ports $core_in]]
set outputs [concat [get_ports -filter "direction == output" {lane_* cmd_* axi_*}] [get_ports $core_out]]
set_input_delay  {*}$core -min 0    $inputs
set_input_delay  {*}$core -max 4000 $inputs
set_output_delay {*}$core -min 0    $outputs
set_output_delay {*}$core -max 4000 $outputs

# ------------------------------------------------------------------------------
# Ports, hclk
# ------------------------------------------------------------------------------

set inputs  [concat [get_ports -filter "direction == input"  ahb_*] [get_ports {scan_in[15]}]]
set outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[15]}]]
set_input_delay  {*}$fabric -min 0    $inputs
set_input_delay  {*}$fabric -max 4000 $inputs
set_output_delay {*}$fabric -min 0    $outputs
set_output_delay {*}$fabric -max 4000 $outputs

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# No chain mixes the clocks, so the only paths between them are the functional
# crossings through the synchronizers and the four-phase handshake. They keep
# the functional bound of one core period and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and hresetn assert asynchronously and are released through the reset
# synchronizers, so they are bounded to one core period and carry no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
