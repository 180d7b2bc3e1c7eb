# ==============================================================================
# route_finish.tcl : laypnr hook, markers mended and wiring checked
# ==============================================================================

# laypnr mends what markers detailed routing left, then traces every net by
# metal alone for opens and dead ends.
set markers [finish_route]
puts "route: $markers markers left after mending"
set faults [check_wiring]
puts "route: $faults wiring faults"
