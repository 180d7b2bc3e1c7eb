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

# Both revisions take their pins from one committed file, written once from
# the base revision by the optimizing pin placer (make pin-placement), so
# that the final drop keeps the base's pins exactly.
if {[info exists ::env(PIN_PLACEMENT_WRITE)]} {
  source $::env(FLOW_DIR)/pins_generate.tcl
} else {
  source $::env(FLOW_DIR)/pin_placement.tcl
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
