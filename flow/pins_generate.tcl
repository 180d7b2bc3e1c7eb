# ==============================================================================
# pins_generate.tcl : pin places for the committed pin file
# ==============================================================================

# ------------------------------------------------------------------------------
# Match lanes, west edge, lane 0 at the south end
# ------------------------------------------------------------------------------

# Lane n owns bits [n*W +: W] of every lane bus, with W the bus width over 8.
set bus_width [dict create]
foreach name [port_names lane_*] {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  if {![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit} {
    dict set bus_width $bus [expr {$bit + 1}]
  }
}
set lanes 8
set lane_pins [dict create]
foreach name [port_names lane_*] {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  set lane [expr {$bit / ([dict get $bus_width $bus] / $lanes)}]
  dict lappend lane_pins $lane $name
}
set span [expr {($core_uy - $core_ly) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lower [expr {$core_ly + $lane * $span}]
  set upper [expr {$lower + $span}]
  set_io_pin_constraint -pin_names [dict get $lane_pins $lane] \
    -region [format "left:%.3f-%.3f" $lower $upper]
}

# ------------------------------------------------------------------------------
# North edge: command port, clocks and resets, AHB-Lite slave
# ------------------------------------------------------------------------------

set middle [expr {($core_lx + $core_ux) / 2.0}]
set clock_lx [expr {$middle - $clock_pin_span / 2.0}]
set clock_ux [expr {$middle + $clock_pin_span / 2.0}]

set_io_pin_constraint -pin_names [port_names cmd_*] \
  -region [format "top:%.3f-%.3f" $core_lx $clock_lx]
set_io_pin_constraint -pin_names {clk rst_n hclk hresetn} \
  -region [format "top:%.3f-%.3f" $clock_lx $clock_ux]
set_io_pin_constraint -pin_names [port_names ahb_*] \
  -region [format "top:%.3f-%.3f" $clock_ux $core_ux]

# ------------------------------------------------------------------------------
# AXI4 master, east edge, one stretch a channel
# ------------------------------------------------------------------------------

# Each channel gets a share of the edge in proportion to its pin count.
set total 0
foreach channel $axi_channels {
  set count($channel) [llength [port_names axi_${channel}*]]
  incr total $count($channel)
}
set lower $core_ly
foreach channel $axi_channels {
  set upper [expr {$lower + ($core_uy - $core_ly) * $count($channel) / double($total)}]
  set_io_pin_constraint -pin_names [port_names axi_${channel}*] \
    -region [format "right:%.3f-%.3f" $lower $upper]
  set lower $upper
}

# ------------------------------------------------------------------------------
# Scan, south edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# PIN_SPREAD chooses how the lane pins stand on the west edge:
#   none  the placer's places, at least two tracks apart (the committed file)
#   even  at least four tracks apart, each lane's pins spread evenly over its
#         stretch in the placer's order
# The placer packs a lane's pins on every second track where their logic is,
# and filled every M4 and M6 track for up to 16 um where lanes 2 and 3 meet,
# where the final drop keeps router markers (runs 26 and 27). The even spread
# routes the final drop clean, but the base then overflows in global routing
# at the first tail column's pin edge (run 29), so it is not the default.
set pin_spread [expr {[info exists ::env(PIN_SPREAD)] ? $::env(PIN_SPREAD) : "none"}]
if {$pin_spread ni {none even}} {
  error "pins: PIN_SPREAD is none or even, not $pin_spread"
}
set spread [dict create]
if {$pin_spread eq "none"} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
} else {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 \
    -min_distance 4 -min_distance_in_tracks

  set dbu [$block getDbUnitsPerMicron]
  proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$box getTechLayer] getName]
  }

  # Every fourth track of each west pin layer, anchored on a placed pin
  set anchor [dict create]
  foreach name [port_names lane_*] {
    lassign [pin_centre [$block findBTerm $name]] x y layer
    if {![dict exists $anchor $layer]} {
      dict set anchor $layer [list $x $y [[[ord::get_db_tech] findLayer $layer] getPitch]]
    }
  }

  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lower [expr {round(($core_ly + $lane * $span) * $dbu)}]
    set upper [expr {round(($core_ly + ($lane + 1) * $span) * $dbu)}]
    set slots {}
    dict for {layer place} $anchor {
      lassign $place x y pitch
      set step [expr {4 * $pitch}]
      set first [expr {$y + int(ceil(double($lower + $pitch - $y) / $pitch)) * $pitch}]
      for {set slot $first} {$slot <= $upper - $pitch} {incr slot $step} {
        lappend slots [list $slot $layer $x]
      }
    }
    set slots [lsort -integer -index 0 $slots]
    set pins {}
    foreach name [dict get $lane_pins $lane] {
      lassign [pin_centre [$block findBTerm $name]] x y layer
      lappend pins [list $y $name]
    }
    set pins [lsort -integer -index 0 $pins]
    set pin_count [llength $pins]
    if {[llength $slots] < $pin_count} {
      error "pins: lane $lane has $pin_count pins and [llength $slots] places"
    }
    set index 0
    foreach pin $pins {
      set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $pin_count)}]]
      lassign $slot y layer x
      dict set spread [lindex $pin 1] [format "-layer %s -location {%g %g}" $layer \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr index
    }
  }
}

write_pin_placement $::env(PIN_PLACEMENT_WRITE)

# The spread places replace the placer's in the file. Moved one at a time in
# the design, a pin would meet another's old place and be pushed off its track.
set channel [open $::env(PIN_PLACEMENT_WRITE)]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $::env(PIN_PLACEMENT_WRITE) w]
foreach line $lines {
  if {[regexp {^place_pin -pin_name (\S+) -layer \S+ -location \{[^\}]*\}(.*)$} $line -> name rest]
      && [dict exists $spread $name]} {
    set line "place_pin -pin_name $name [dict get $spread $name]$rest"
  }
  puts $channel $line
}
close $channel
