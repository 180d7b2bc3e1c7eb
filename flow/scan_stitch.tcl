# ==============================================================================
# scan_stitch.tcl : scan chains by location, one clock each
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set name [[$other getMTerm] getName]
        if {$name in {A CLK}} {
          set input $other
        }
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}
dict for {clock members} $flops {
  puts "scan: [llength $members] flops on $clock"
}

# ------------------------------------------------------------------------------
# Chains per clock
# ------------------------------------------------------------------------------

# Chains with a fixed clock take that clock's flops, the rest share the others.
set chain_clock [dict create]
foreach {chain clock} $scan_chain_clock {
  dict set chain_clock $chain $clock
}
set shared {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $chain_clock $chain]} {
    lappend shared $chain
  }
}
set plan {}
dict for {clock members} $flops {
  set own {}
  dict for {chain fixed} $chain_clock {
    if {$fixed eq $clock} {
      lappend own $chain
    }
  }
  if {![llength $own]} {
    if {![llength $shared]} {
      error "scan: no chain is left for $clock"
    }
    set own $shared
    set shared {}
  }
  lappend plan $clock $own
}

# Each chain takes a slab of equal count across the core, runs north on its
# west half and back south on its east half, so both ends sit near the scan
# pins on the south edge.
set chains {}
foreach {clock own} $plan {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]
  set parts [llength $own]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set slab  [lrange $members $first $last]
    set half  [expr {[llength $slab] / 2}]
    set west  [lsort -integer -index 1 [lrange $slab 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 1 [lrange $slab $half end]]
    set order [lmap member [concat $west $east] {lindex $member 2}]

    # A synchronizer's first stage may not end a chain, so the last flop that
    # is none moves to the end.
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set index [llength $order]
      while {[incr index -1] >= 0} {
        if {![string match $sync_first_stage [[lindex $order $index] getName]]} break
      }
      if {$index < 0} {
        error "scan: chain [lindex $own $part] holds only synchronizer first stages"
      }
      set flop [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $flop]]
    }
    dict set chains [lindex $own $part] [list $clock $order]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out, then the flops from scan_in on"
puts $report "# every stage is an SDFH, whose QN output inverts the shifted bit"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  # scan_out leaves through a buffer of its own, in place of the tie that
  # drove it from synthesis.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$old getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $old
      }
    }
  }
  set name "scan_out_buffer_$chain"
  set drive [odb::dbInst_create $block $buffer $name]
  [$drive findITerm A] connect $net
  [$drive findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED

  puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts [format "scan: chain %2d on %-4s %5d flops" $chain $clock [llength $order]]
}
close $report
