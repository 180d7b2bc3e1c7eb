# ==============================================================================
# route_eco.tcl : laypnr hook, timing repair on routed wires
# ==============================================================================

# laypnr resizes and buffers the late paths, routes only the touched nets
# again in each round and times them from extraction. Hold is repaired in
# the same rounds.
# At the default price of area the repair stopped 5 ps short on both levels
# with 46% of the cell area free (RSZ-9933), so period is priced higher here.
set_opt_config -area_per_period 20
repair_routed_timing -extract_args "-ext_model_file $rules -allow_connection_faults" \
  -setup_margin $eco_setup_margin -hold_margin $route_hold_margin -more_rounds
set markers [finish_route]
puts "eco: $markers markers left after mending"
set faults [check_wiring]
puts "eco: $faults wiring faults"
