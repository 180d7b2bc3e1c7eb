# ==============================================================================
# hwc_func.sdc : functional mode, clk at 1.2 GHz and hclk
# ==============================================================================

# Times in ps, loads in fF. The file is read again after the clock tree with
# ::clock_tree_built set to 1, so the clocks turn propagated and the port
# budgets take a reference pin at the mean register arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
# Match lanes, clk
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set inputs  [get_ports -filter "direction == input"  lane_*]
set outputs [get_ports -filter "direction == output" lane_*]
set_input_delay  {*}$core -min 0   $inputs
set_input_delay  {*}$core -max 300 $inputs
set_output_delay {*}$core -min 0   $outputs
set_output_delay {*}$core -max 330 $outputs

# ------------------------------------------------------------------------------
# Command port, clk
# ------------------------------------------------------------------------------

set inputs  [get_ports -filter "direction == input"  cmd_*]
set outputs [get_ports -filter "direction == output" cmd_*]
set_input_delay  {*}$core -min 0   $inputs
set_input_delay  {*}$core -max 380 $inputs
set_output_delay {*}$core -min 0   $outputs
set_output_delay {*}$core -max 380 $outputs

# ------------------------------------------------------------------------------
# AXI4 master, clk
# ------------------------------------------------------------------------------

set inputs  [get_ports -filter "direction == input"  axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core -min 0   $inputs
set_input_delay  {*}$core -max 420 $inputs
set_output_delay {*}$core -min 0   $outputs
set_output_delay {*}$core -max 450 $outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave, hclk
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set inputs  [get_ports -filter "direction == input"  ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -min 0    $inputs
set_input_delay  {*}$fabric -max 1100 $inputs
set_output_delay {*}$fabric -min 0    $outputs
set_output_delay {*}$fabric -max 1100 $outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Functional mode runs with scan off. scan_en is held low here and high in
# shift mode, and the tester settles it for many shift periods before the
# first capture or shift edge, so it is never timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

# Chains 0 to 14 hold clk registers and chain 15 the hclk registers, so each
# chain end is timed on its own clock.
set core_in  {scan_en}
set core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -min 0    [get_ports $core_in]
set_input_delay  {*}$core   -max 334  [get_ports $core_in]
set_output_delay {*}$core   -min 0    [get_ports $core_out]
set_output_delay {*}$core   -max 334  [get_ports $core_out]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing runs through a two-flop
# synchronizer or a four-phase handshake whose data are held while the request
# is high, so the path only has to settle within one core period; hold has no
# meaning between unrelated edges.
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
