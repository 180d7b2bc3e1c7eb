# ==============================================================================
# fault.tcl : one fault of each kind for the flow gate
# ==============================================================================

set fault_block [ord::get_db_block]

# Constraint on a port that does not exist
set_input_delay 0.1 -clock clk [get_ports no_such_port]

# Input delay of one read offset bit removed. Bits 3 to 0 of the same bus are
# on the sign-off list of unread inputs, and bit 4 must not pass with them.
unset_input_delay -clock clk [get_ports {lane_rd_offset[4]}]

# Macro turned upside down
set macro [$fault_block findInst {g_bank[0].u_bank.u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R180

# Supply pin of one register left open
foreach inst [$fault_block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

# Wires of one signal net removed
foreach net [$fault_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}

# One router marker
set category [odb::dbMarkerCategory_create $fault_block fault_case]
odb::dbMarker_create $category
