# ==============================================================================
# fault.tcl : floorplan faults that check_floorplan must catch
# ==============================================================================

# One tail macro turned to R180, the pins of lanes 0 and 7 swapped, and the
# last flop of chain 0 cut off its chain.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set low  [lindex [[$block findBTerm {lane_rd_valid[0]}] getBPins] 0]
set high [lindex [[$block findBTerm {lane_rd_valid[7]}] getBPins] 0]
set low_box  [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set shift [expr {[$high_box yMin] - [$low_box yMin]}]
foreach box [$low getBoxes] {
  odb::dbBox_create $low [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
    [$box xMax] [expr {[$box yMax] + $shift}]
  odb::dbBox_destroy $box
}

set scan_out [[$block findBTerm {scan_out[0]}] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isOutputSignal]} {
    [[$iterm getInst] findITerm A] disconnect
  }
}
