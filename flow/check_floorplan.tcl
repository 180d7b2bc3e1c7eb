# ==============================================================================
# check_floorplan.tcl : layout held to floorplan and scan targets
# ==============================================================================

# CHECK_DEF names the layout and CHECK_STAGE is floorplan or place. A fault
# script in CHECK_FAULT, if given, edits the layout before the checks.
source $::env(FLOW_DIR)/load.tcl
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(CHECK_STAGE)
set level $::env(LEVEL)
set failures 0

# Misses listed in signoff/pending under floorplan-<check> stay open, not failed
set open_items {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan-(\S+)} $line -> item]} {
      lappend open_items $item
    }
  }
  close $pending
}

proc verdict {name ok text} {
  global failures open_items
  if {$ok} {
    set word PASS
  } elseif {$name in $open_items && ![info exists ::env(CHECK_FAULT)]} {
    set word OPEN
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-4s %-18s %s" $word $name $text]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [dict get $::env(CORE_UTILIZATION_TARGET) $level]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $target) <= 1.5}] \
    [format "%.1f%% of the free core at the start, target %d%%" $utilization $target]
} else {
  verdict utilization [expr {$utilization >= $target - 1.5 && $utilization <= 100.0 * $::env(PLACE_DENSITY) + 10}] \
    [format "%.1f%% of the free core after placement" $utilization]
}

# ------------------------------------------------------------------------------
# Macros: orientation, pin side and spacing
# ------------------------------------------------------------------------------

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy

# Free space beside a macro edge along its span, to the next macro or the core
proc gap {boxes self side} {
  lassign $self inst lx ly ux uy
  set gap [dict get [list west [expr {$lx - $::core_lx}] east [expr {$::core_ux - $ux}] \
                          south [expr {$ly - $::core_ly}] north [expr {$::core_uy - $uy}]] $side]
  foreach other $boxes {
    lassign $other other_inst olx oly oux ouy
    if {$other_inst eq $inst} continue
    set beside_y [expr {$oly < $uy - 0.001 && $ouy > $ly + 0.001}]
    set beside_x [expr {$olx < $ux - 0.001 && $oux > $lx + 0.001}]
    switch $side {
      west  { if {$beside_y && $oux <= $lx + 0.001} { set gap [expr {min($gap, $lx - $oux)}] } }
      east  { if {$beside_y && $olx >= $ux - 0.001} { set gap [expr {min($gap, $olx - $ux)}] } }
      south { if {$beside_x && $ouy <= $ly + 0.001} { set gap [expr {min($gap, $ly - $ouy)}] } }
      north { if {$beside_x && $oly >= $uy - 0.001} { set gap [expr {min($gap, $oly - $uy)}] } }
    }
  }
  return $gap
}

set bad_orient {}
set bad_face {}
set bad_gap {}
foreach self $boxes {
  set inst [lindex $self 0]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orient "[$inst getName] $orient"
  }
  set face [expr {$orient eq "MY" ? "east" : "west"}]
  if {[gap $boxes $self $face] < $min_channel_width} {
    lappend bad_face [$inst getName]
  }
  foreach side {south north} {
    set space [gap $boxes $self $side]
    if {$space > $macro_stack_gap + 0.001 && $space < $min_row_length + $halo_y} {
      lappend bad_gap "[$inst getName] $side [format %.2f $space]"
    }
  }
}
verdict orientation [expr {![llength $bad_orient]}] \
  "[llength $macros] macros in R0 or MY[expr {[llength $bad_orient] ? ", not: [lrange $bad_orient 0 3]" : ""}]"
verdict pin_channels [expr {![llength $bad_face]}] \
  "pin edges face channels[expr {[llength $bad_face] ? ", not: [lrange $bad_face 0 3]" : ""}]"
verdict macro_spacing [expr {![llength $bad_gap]}] \
  "macros abut or leave room for rows above and below[expr {[llength $bad_gap] ? ", not: [lrange $bad_gap 0 3]" : ""}]"

# ------------------------------------------------------------------------------
# Keep-outs, rows and taps
# ------------------------------------------------------------------------------

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $min_row_length} {
    incr short_rows
  }
}
verdict rows [expr {$short_rows == 0}] "$short_rows row pieces under $min_row_length um"

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [um $x]
  }
}
set in_halo 0
set far 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach macro $boxes {
    lassign $macro macro_inst lx ly ux uy
    if {$x > $lx - $halo_x && $x < $ux + $halo_x && $y > $ly - $halo_y && $y < $uy + $halo_y} {
      incr in_halo
    }
  }
  set nearest 1e9
  foreach tap_x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    set nearest [expr {min($nearest, abs($tap_x - $x))}]
  }
  if {$nearest > $tap_reach} {
    incr far
  }
}
verdict keep_outs [expr {$in_halo == 0}] "$in_halo cells inside a macro halo"
verdict taps [expr {$far == 0 && ($stage eq "floorplan" || $unplaced == 0)}] \
  "$far cells beyond $tap_reach um of a tap, $unplaced unplaced"

# ------------------------------------------------------------------------------
# Pins: sides and lane order
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_side {bterm} {
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return none
  }
  set box [$box getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_center {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$axis eq "x"} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set middle [expr {($core_lx + $core_ux) / 2.0}]
set wrong {}
set lane_span [dict create]
set axi_span [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  set expect ""
  if {[string match lane_* $name]} {
    set expect west
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    lappend lane_bits($bus) [list $bit [pin_center $bterm y]]
  } elseif {[string match cmd_* $name]} {
    set expect north
    if {$side eq "north" && [pin_center $bterm x] > $middle} { set side north_east }
  } elseif {[string match ahb_* $name]} {
    set expect north
    if {$side eq "north" && [pin_center $bterm x] < $middle} { set side north_west }
  } elseif {$name in {clk rst_n hclk hresetn}} {
    set expect north
    if {$side eq "north" && abs([pin_center $bterm x] - $middle) > $clock_pin_span} { set side north_off_middle }
  } elseif {[string match axi_* $name]} {
    set expect east
    foreach channel [lreverse $axi_channels] {
      if {[string match axi_${channel}* $name]} {
        dict lappend axi_span $channel [pin_center $bterm y]
        break
      }
    }
  } elseif {[string match scan_* $name]} {
    set expect south
  }
  if {$expect ne "" && $side ne $expect} {
    lappend wrong "$name $side"
  }
}
verdict pin_sides [expr {![llength $wrong]}] \
  "interfaces on their edges[expr {[llength $wrong] ? ", not: [lrange $wrong 0 3]" : ""}]"

# Lane n must lie wholly south of lane n + 1 on every lane bus.
set lanes 8
set crossed {}
foreach bus [array names lane_bits] {
  set width [expr {([tcl::mathfunc::max {*}[lmap entry $lane_bits($bus) {lindex $entry 0}]] + 1) / $lanes}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_low($lane) 1e9
    set lane_high($lane) -1e9
  }
  foreach entry $lane_bits($bus) {
    lassign $entry bit y
    set lane [expr {$bit / $width}]
    set lane_low($lane) [expr {min($lane_low($lane), $y)}]
    set lane_high($lane) [expr {max($lane_high($lane), $y)}]
  }
  for {set lane 0} {$lane < $lanes - 1} {incr lane} {
    set next [expr {$lane + 1}]
    if {$lane_high($lane) >= $lane_low($next)} {
      lappend crossed "$bus $lane/$next"
    }
  }
}
verdict lane_order [expr {![llength $crossed]}] \
  "lane 0 south to lane 7 north[expr {[llength $crossed] ? ", crossed: [lrange $crossed 0 3]" : ""}]"

set out_of_order {}
set previous ""
foreach channel $axi_channels {
  if {![dict exists $axi_span $channel]} {
    lappend out_of_order "$channel missing"
    continue
  }
  set ys [dict get $axi_span $channel]
  if {$previous ne "" && [tcl::mathfunc::min {*}$ys] <= $previous} {
    lappend out_of_order $channel
  }
  set previous [tcl::mathfunc::max {*}$ys]
}
verdict axi_order [expr {![llength $out_of_order]}] \
  "[string toupper [join $axi_channels {, }]] from south to north[expr {[llength $out_of_order] ? ", not: $out_of_order" : ""}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && ![llength $high_pins] && !$high_wires}] \
  "signals up to $::env(MAX_ROUTING_LAYER), [llength $high_pins] pins and $high_wires wires above it"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      foreach input [[$other getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINVDC|HB\d)} [[$inst getMaster] getName]]
}

# Port behind an input pin through buffers and inverters, with the inversions
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [is_repeater [$other getInst]]} {
        set next [[[$other getInst] findITerm A] getNet]
        incr inversions [string match *INV* [[[$other getInst] getMaster] getName]]
      }
    }
    set net $next
  }
  return {}
}

# Pins and ports that a net reaches through buffers and inverters
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set plain {}
set scan_flops {}
set loose_se 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      incr loose_se
    }
  } elseif {[string match DFF* $master_name] && ![string match $reset_sync_flops [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {![llength $plain] && !$loose_se && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers, $loose_se SE pins not driven by scan_en"

# Each chain runs from scan_in[i] through SI and QN pins to scan_out[i].
if {$stage eq "place"} {
  set fixed [dict create {*}$scan_chain_clock]
  set on_chain [dict create]
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set clocks {}
    set length 0
    set last ""
    set reached ""
    while {$net ne "NULL" && $reached eq ""} {
      set next "NULL"
      foreach sink [sinks $net] {
        if {[string match *dbBTerm* $sink]} {
          if {[string match scan_out* [$sink getName]]} {
            set reached [$sink getName]
          }
          continue
        }
        if {[[$sink getMTerm] getName] ne "SI"} continue
        set flop [$sink getInst]
        if {[dict exists $on_chain [$flop getName]]} {
          set reached "a loop at [$flop getName]"
          break
        }
        dict set on_chain [$flop getName] $chain
        set clock [clock_root [$flop findITerm CLK]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set last [$flop getName]
        incr length
        set next [[$flop findITerm QN] getNet]
      }
      set net $next
    }
    lappend lengths $length
    if {$reached ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at '$reached'"
    }
    if {[llength $clocks] != 1} {
      lappend problems "chain $chain has clocks {$clocks}"
    } elseif {[dict exists $fixed $chain] && [lindex $clocks 0] ne [dict get $fixed $chain]} {
      lappend problems "chain $chain is on [lindex $clocks 0]"
    }
    if {[string match $sync_first_stage $last]} {
      lappend problems "chain $chain ends on $last"
    }
  }
  set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$off_chain} {
    lappend problems "$off_chain scan flops on no chain"
  }
  verdict scan_chains [expr {![llength $problems]}] \
    "$scan_chains chains of $lengths flops[expr {[llength $problems] ? ", [lrange $problems 0 3]" : ""}]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
