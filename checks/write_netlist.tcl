# ==============================================================================
# write_netlist.tcl : logic netlist of a layout database
# ==============================================================================

read_db $::env(NETLIST_DB)

# Taps, fillers and decaps have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
