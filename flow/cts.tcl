# ==============================================================================
# cts.tcl : clock trees, macro clock hook-up, setup and hold repair
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $cts_routing_layers

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at
# 19, so the tree is built against M5 to avoid oversized insertion delay.
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the 24 macros on a tree of their own, far ahead of
# the registers. Their clock pins are cut loose here and hung on the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

# A net whose loads are all buffers, inverters or clock gates of the tree
proc trunk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Nets of the tree that carry the clock upright, with the arrival and place of
# their driver, through buffers and inverters only. Branches behind clock gates
# are left out, so a macro never hangs on a gated clock. Nets that clock
# registers are left out too, because the load of a macro branch would delay
# them.
proc tree_taps {port} {
  set block [ord::get_db_block]
  set taps {}
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output $other
        }
      }
      if {$output eq ""} continue
      set flip [expr {$inverted ^ [regexp {INV} [[$inst getMaster] getName]]}]
      lappend nets [list [$output getNet] $flip]
      if {$flip || ![trunk [$output getNet]]} continue
      set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
      set latency [pin_latency $pin $port slow]
      if {$latency eq ""} continue
      lassign [$inst getLocation] x y
      lappend taps [list [[$output getNet] getName] $latency $x $y]
    }
  }
  return $taps
}

# Free tap within reach of a pin whose latency, with a buffer delay and the
# wire from the tap to the pin, comes nearest the target
proc pick_tap {taps x y delay reach} {
  global dbu macro_wire_delay target used_taps
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net latency tap_x tap_y
    if {[dict exists $used_taps $net]} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$distance > $reach} continue
    set arrival [expr {$latency + $delay + $macro_wire_delay * $distance}]
    set cost [expr {abs($arrival - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best [concat $tap $distance]
      set best_cost $cost
    }
  }
  return $best
}

set target [expr {[mean [dict values [register_latencies clk slow]]] - $macro_clock_offset}]
set taps [tree_taps clk]
puts [format "cts: %d upright tree nets, macro target %.1f ps" [llength $taps] $target]

# Each macro gets a buffer of its own at the driver of its tap, and that
# buffer drives the wire to the macro. The tap net then takes one more input
# only, and the registers below it keep their latency.
set macro_buffers {}
set used_taps {}
foreach entry $macro_clocks {
  lassign $entry inst old_net
  if {$old_net ne "clk"} {
    error "cts: [$inst getName] is clocked by $old_net, not by clk"
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Where the nearby taps are taken by other macros, the search goes twice
  # as far, and the wire's delay counts against the farther taps.
  set tap [pick_tap $taps $pin_x $pin_y $macro_buffer_delay $macro_clock_reach]
  if {$tap eq ""} {
    set tap [pick_tap $taps $pin_x $pin_y $macro_buffer_delay [expr {2 * $macro_clock_reach}]]
  }
  if {$tap eq ""} {
    error "cts: no free tree net within [expr {2 * $macro_clock_reach}] um of [$inst getName]"
  }
  lassign $tap net tap_latency tap_x tap_y distance
  $iterm connect [$block findNet $net]
  dict set used_taps $net 1
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
    -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location [list [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net]
  lappend macro_buffers [list $inst [$block findInst [get_full_name $buffer]] $pin_x $pin_y $tap_latency $distance]
}
detailed_placement
estimate_parasitics -placement

# Corrections: where a macro misses the target, the buffer delay is measured
# and the buffer moves to the tap that this delay calls for.
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
  set moved 0
  set worst 0.0
  set updated {}
  foreach entry $macro_buffers {
    lassign $entry inst buffer pin_x pin_y tap_latency distance
    set latency [pin_latency [get_pins [$inst getName]/$macro_clock_pin] clk slow]
    set worst [expr {max($worst, abs($latency - $target))}]
    if {abs($latency - $target) > $macro_clock_tolerance} {
      set delay [expr {$latency - $tap_latency - $macro_wire_delay * $distance}]
      set input [$buffer findITerm A]
      dict unset used_taps [[$input getNet] getName]
      set tap [pick_tap $taps $pin_x $pin_y $delay [expr {max($macro_clock_reach, $distance)}]]
      if {$tap ne "" && [lindex $tap 0] ne [[$input getNet] getName]} {
        lassign $tap net tap_latency tap_x tap_y distance
        $input disconnect
        $input connect [$block findNet $net]
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
        incr moved
      }
      dict set used_taps [[$input getNet] getName] 1
    }
    lappend updated [list $inst $buffer $pin_x $pin_y $tap_latency $distance]
  }
  set macro_buffers $updated
  puts [format "cts: pass %d, worst macro %.1f ps off the target, %d buffers moved" $pass $worst $moved]
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
}

foreach entry $macro_buffers {
  set_dont_touch [get_cells [[lindex $entry 1] getName]]
}

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

repair_timing -hold -hold_margin $cts_hold_margin

set hold_buffers [hold_buffer_counts]
puts "cts: hold buffers $hold_buffers"

detailed_placement
check_placement
estimate_parasitics -placement

if {[info exists ::env(POST_CTS_TCL)]} {
  source $::env(POST_CTS_TCL)
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $::env(RESULTS_DIR)
write_clock_report $reports/4_cts_clock.rpt

write_timing_report $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area > $reports/4_cts_area.rpt
write_cell_report $reports/4_cts_cells.rpt

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
