# ==============================================================================
# eco_rc.tcl : timing ECO on the open extractor's parasitics
# ==============================================================================

# Hold is repaired with both corners loaded, so that its buffers keep the
# slow corner's setup. Setup is repaired last at the slow corner alone, since
# the port budgets take their reference register at the mean clock arrival of
# the corners in the session, and with one corner that is the register that
# sign-off picks at that corner.
if {$::env(ECO_CORNER) eq "both"} {
  source $::env(FLOW_DIR)/load_corners.tcl
  set corner both
} else {
  source $::env(FLOW_DIR)/load_corner.tcl
}
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_IN).odb

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $cts_routing_layers

set results $::env(RESULTS_DIR)
set out     $results/$::env(ECO_OUT)

# ------------------------------------------------------------------------------
# Repair on the open extractor's parasitics
# ------------------------------------------------------------------------------

# The router's own extraction read a gated clock subtree up to 17 ps earlier
# than sign-off's open extractor does (run 13), so the last repairs time the
# wires as sign-off will. Both corners take the one set of extraction rules.
if {$corner eq "both"} {
  foreach scene {slow fast} {
    read_spef -corner $scene $results/$::env(ECO_IN).spef
  }
} else {
  read_spef $results/$::env(ECO_IN).spef
}

# The port budgets take their reference register when the constraints are
# read, so they come after the parasitics, as in sign-off. Read before them,
# the reference of the append port was 5 ps early.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
puts [format "eco_rc: %s corner, worst setup %.2f ps, hold %.2f ps before" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Flat timing at a top reads hold inside a block 4 to 6 ps worse than the
# block alone, and the slow-corner setup pass after this one takes up to 1.5 ps
# of hold back (run 15), so hold is repaired to 7 ps for at least 5 at sign-off.
# Setup aims at ECO_RC_SETUP_MARGIN: at 2 ps (runs 16 and 18) the final drop
# ended at +2.9 ps, at 10 ps at +9.9 ps (run 19).
set eco_rc_setup_margin $::env(ECO_RC_SETUP_MARGIN)
set eco_rc_hold_margin  7

# Port buffers are dont_touch from placement on, so repair neither sizes nor
# moves them. Some drive a long wire to their pin (lane 7's response bits sit
# up to 248 um from their pins), and on the open extractor's parasitics one of
# them drove its pin with 326 ps against the slow Liberty's max_transition of
# 320 ps (final drop, run 13). Each port buffer whose output slew at the slow
# corner lies within the margin of that limit takes the next stronger buffer of
# its threshold voltage, and stays dont_touch.
set port_slew_limit  320
set port_slew_margin 10
set port_buffer_sizes {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}

proc size_port_buffers {} {
  set bar [expr {$::port_slew_limit - $::port_slew_margin}]
  set sized 0
  foreach inst [get_cells {input* output*}] {
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set slew [get_property $pin slew_max]
    while {$slew > $bar} {
      set master [get_property $inst ref_name]
      if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        puts "eco_rc: port buffer [get_full_name $inst] is $master, which has no stronger size here"
        break
      }
      set next [lsearch -exact $::port_buffer_sizes $size]
      if {$next < 0 || $next + 1 >= [llength $::port_buffer_sizes]} {
        puts "eco_rc: port buffer [get_full_name $inst] is $master, the strongest size here"
        break
      }
      set stronger [lindex $::port_buffer_sizes [expr {$next + 1}]]$flavour
      unset_dont_touch $inst
      replace_cell $inst $stronger
      set_dont_touch $inst
      set after [get_property $pin slew_max]
      puts [format "eco_rc: port buffer %s from %s to %s, slew %.1f to %.1f ps" \
        [get_full_name $inst] $master $stronger $slew $after]
      set slew $after
      incr sized
    }
  }
  puts "eco_rc: $sized port buffer sizings"
}

remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $eco_rc_setup_margin
  size_port_buffers
} else {
  repair_timing -hold -hold_margin $eco_rc_hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt \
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

set antennas [check_antennas -report_file $out.antenna.rpt]
puts "eco_rc: $antennas antenna violations"
drt::check_drc -output_file $out.drc_final.rpt

write_db  $out.odb
write_def $out.def
