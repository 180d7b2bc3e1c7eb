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

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
write_pin_placement $::env(PIN_PLACEMENT_WRITE)
