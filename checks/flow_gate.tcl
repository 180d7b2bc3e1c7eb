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
