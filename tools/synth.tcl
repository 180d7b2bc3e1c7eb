# ==============================================================================
# synth.tcl : gatesyn script, RTL to slow-corner netlist
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# HWC_RTL_FILES   RTL in reading order, package first
# HWC_DEFINES     NAME or NAME=VALUE words for the level
# HWC_SDC         functional constraints
# HWC_NETLIST     netlist to write
# HWC_HINTS       folder for the inner stages, hints for equivalence
# HWC_REPORTS     folder for the reports
# HWC_THREADS     thread count
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set reports   $::env(HWC_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first because the first file sets the time unit (ps).
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Scan flops, latches and the falling-edge flops stay out of the netlist.
# DFFHQx4 has no scan twin, and the scan swap needs every flop to be DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL* DFFHQx4*}

source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set_thread_count $::env(HWC_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

set defines {}
foreach word $::env(HWC_DEFINES) {
  lappend defines -define $word
}
read_rtl -top hwc {*}$defines {*}$::env(HWC_RTL_FILES)
link_design

# The clock gates sit behind wrappers and some are always enabled in a level.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(HWC_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The inner stages leave the netlist as it is and guide the equivalence
# proof of every later netlist of the level.
file delete -force $::env(HWC_HINTS)
synthesize -effort high -stages $::env(HWC_HINTS)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $::env(HWC_NETLIST)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Threshold mix by cell name suffix
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts macro
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set out [open $reports/synth_vt.txt w]
puts $out [format "%-8s %8s %7s" flavour cells share]
foreach vt {R L SL} {
  puts $out [format "%-8s %8d %6.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $out [format "%-8s %8d" macros [dict get $counts macro]]
puts $out [format "%-8s %8d" total $total]
close $out
