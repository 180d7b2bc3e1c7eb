# ==============================================================================
# pins.tcl : pin sides and order by interface
# ==============================================================================

set block [ord::get_db_block]
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy

# Port names of the top that match a pattern
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Pins go to fixed places computed from their names alone, never from the
# netlist, so that both revisions get the same pins. Each stretch of an edge
# holds its pins in bus and bit order, spread evenly and alternating between
# the edge's two layers; the router's own placer is not used.

# Bus name and bit of a port, for sorting
proc pin_key {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return [format "%s %06d" $bus $bit]
  }
  return [format "%s %06d" $name 0]
}

proc by_bus_and_bit {a b} {
  return [string compare [pin_key $a] [pin_key $b]]
}

# Spread pins along one stretch of an edge
proc place_stretch {names edge lower upper layers} {
  set names [lsort -command by_bus_and_bit $names]
  set count [llength $names]
  set step [expr {($upper - $lower) / double($count)}]
  lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
  set index 0
  foreach name $names {
    set along [expr {$lower + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      left   { set location [list $die_lx $along] }
      right  { set location [list $die_ux $along] }
      top    { set location [list $along $die_uy] }
      bottom { set location [list $along $die_ly] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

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
  place_stretch [dict get $lane_pins $lane] left $lower $upper $::env(IO_PLACER_H)
}

# ------------------------------------------------------------------------------
# North edge: command port, clocks and resets, AHB-Lite slave
# ------------------------------------------------------------------------------

set middle [expr {($core_lx + $core_ux) / 2.0}]
set clock_lx [expr {$middle - $clock_pin_span / 2.0}]
set clock_ux [expr {$middle + $clock_pin_span / 2.0}]

place_stretch [port_names cmd_*] top $core_lx $clock_lx $::env(IO_PLACER_V)
place_stretch {clk rst_n hclk hresetn} top $clock_lx $clock_ux $::env(IO_PLACER_V)
place_stretch [port_names ahb_*] top $clock_ux $core_ux $::env(IO_PLACER_V)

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
  place_stretch [port_names axi_${channel}*] right $lower $upper $::env(IO_PLACER_H)
  set lower $upper
}

# ------------------------------------------------------------------------------
# Scan, south edge
# ------------------------------------------------------------------------------

place_stretch [port_names scan_*] bottom $core_lx $core_ux $::env(IO_PLACER_V)

# ------------------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
