# ==============================================================================
# flow_gate.tcl : counts on a routed database for the flow gate
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(GATE_DB)
set ::clock_tree_built 1

# The markers bracket the constraint read, so that its warnings can be told
# apart from those of the libraries. A fault case is read inside them.
puts "gate: sdc begin"
read_sdc $::env(SDC_FILE)
if {[info exists ::env(GATE_FAULT)] && $::env(GATE_FAULT) ne ""} {
  source $::env(GATE_FAULT)
}
puts "gate: sdc end"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

puts "gate: setup begin"
check_setup -verbose
puts "gate: setup end"

# ------------------------------------------------------------------------------
# Input ports and asynchronous bounds
# ------------------------------------------------------------------------------

# The verdict needs the input ports to match the sign-off list against, one
# line per bus with its bit indices.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
puts "gate: inputs begin"
foreach base [lsort [dict keys $buses]] {
  puts [string trimright "gate: input $base [lsort -integer [dict get $buses $base]]"]
}
puts "gate: inputs end"

# The exceptions are taken from the timer's own copy of the constraints, so
# that variables, loops and the fault case are seen as they were applied. The
# copy is replayed in a child interpreter in which only the two exception
# commands and get_ports do anything.
set sdc_channel [file tempfile sdc_copy .sdc]
close $sdc_channel
write_sdc $sdc_copy
set sdc_channel [open $sdc_copy]
set sdc_text [read $sdc_channel]
close $sdc_channel
file delete $sdc_copy

set replay [interp create]
$replay eval {
  proc unknown {args} {
    return ""
  }

  proc get_ports {args} {
    return [lindex $args end]
  }

  # Only an exception from whole ports, with no -to, -through or edge, counts.
  proc exception {command arguments} {
    set ports {}
    set flags {}
    set value ""
    set whole 1
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -from {
          foreach group [lindex $arguments [incr i]] {
            lappend ports {*}$group
          }
        }
        -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
          incr i
          set whole 0
        }
        -comment {
          incr i
        }
        -rise - -fall {
          set whole 0
        }
        default {
          if {[string match -* $word]} {
            lappend flags $word
          } else {
            set value $word
          }
        }
      }
    }
    if {!$whole} {
      return
    }
    foreach port $ports {
      if {$command eq "set_max_delay" && "-ignore_clock_latency" in $flags} {
        puts "gate: bound max $value ignoring clock latency from $port"
      }
      if {$command eq "set_false_path" && $flags eq "-hold"} {
        puts "gate: bound hold false path from $port"
      }
    }
  }

  proc set_max_delay {args} {
    exception set_max_delay $args
  }

  proc set_false_path {args} {
    exception set_false_path $args
  }
}
puts "gate: bounds begin"
$replay eval $sdc_text
puts "gate: bounds end"
interp delete $replay

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set bad_macros 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  if {!$inside || !$placed || $orient ni {R0 MY}} {
    incr bad_macros
    puts "gate: macro [$inst getName] $orient [$inst getPlacementStatus] inside=$inside"
  }
}
puts "gate: macros $macro_count bad $bad_macros"

set placement_faults 0
if {[catch {check_placement -verbose} message]} {
  set placement_faults 1
  puts "gate: check_placement $message"
}
puts "gate: placement faults $placement_faults"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "gate: open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "gate: supply pins open $open_supply"

# ------------------------------------------------------------------------------
# Unrouted nets
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "gate: unrouted [$net getName]"
    }
  }
}
puts "gate: unrouted nets $unrouted"

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# The global router files its crowded edges as markers too. Those are no rule
# violations and are left out; overflow stops the route stage instead.
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    continue
  }
  incr markers [$category getMarkerCount]
}
puts "gate: drc markers $markers"
puts "gate: done"
