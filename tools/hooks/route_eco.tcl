# ==============================================================================
# route_eco.tcl : laypnr hook, timing repair on routed wires
# ==============================================================================

# laypnr resizes and buffers the late paths, routes only the touched nets
# again in each round and times them from extraction. Hold is repaired in
# the same rounds.
repair_routed_timing -extract_args "-ext_model_file $rules -allow_connection_faults" \
  -hold_margin $route_hold_margin
set markers [finish_route]
puts "eco: $markers markers left after mending"
set faults [check_wiring]
puts "eco: $faults wiring faults"
