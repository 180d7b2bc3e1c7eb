# ==============================================================================
# route_layers.tcl : laypnr hook, long nets kept on the upper layers
# ==============================================================================

# Every signal net that a macro output drives (long_net_drivers macro), or
# every signal net (all), whose pins span at least long_net_length um
# (half-perimeter) is given the layer range long_net_layers before global
# routing. The routers keep to it as far as pin access allows, and buffers
# that repair puts on such a net take the range over. A length of 0 leaves
# every net free.
set long_nets {}
if {$long_net_length > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) < $long_net_length * $dbu} continue
    set chosen [expr {$long_net_drivers eq "all"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set chosen 1
        break
      }
    }
    if {$chosen} {
      lappend long_nets [$net getName]
    }
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers $long_net_layers [get_nets $long_nets]
  puts "route: [llength $long_nets] nets ($long_net_drivers) of at least $long_net_length um kept on $long_net_layers"
} else {
  puts "route: no net held to a layer range (long_net_length $long_net_length)"
}
