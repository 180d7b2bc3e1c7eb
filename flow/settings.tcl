# ==============================================================================
# settings.tcl : layout settings of hwc, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set ::env(TECH_LEF)      $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set ::env(PLACE_SITE)    asap7sc7p5t
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MAKE_TRACKS)   $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set ::env(SET_RC_TCL)    $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Floorplan: outline
# ------------------------------------------------------------------------------

# Core is 1.6 times as tall as it is wide, in whole sites and rows. It is
# wider than the 66% utilization of the final drop asks for: every strip
# beside the macro columns needs rows of 14 um, and the lane band 4.32 um more
# than that to route. The margin of 2.16 um keeps the core origin on the row
# and M4 track grids.
set ::env(CORE_AREA)     {2.16 2.16 204.876 326.43}
set ::env(DIE_AREA)      {0 0 207.036 328.59}

# ------------------------------------------------------------------------------
# Floorplan: macros
# ------------------------------------------------------------------------------

# Roles: macro master and an instance name pattern. Within a role the macros are
# taken in the order of the numbers in their names.
set macro_roles {
  context fakeram_256x128  {*ctx*}
  tail    fakeram_256x128  {*}
  dedupe  fakeram_256x64   {*}
  spill   fakeram7_64x256  {*spill_stage*}
  read    fakeram7_64x256  {*}
}

# Columns from west to east, each filled from the south: orientation, the space
# left before it (a channel name or 0 for back to back) and its roles in order.
# R0 has the pins on the west edge, MY on the east edge.
set macro_columns {
  {R0 lane    {tail row tail tail}}
  {MY 0       {tail row tail tail}}
  {R0 tail    {tail tail context}}
  {MY 0       {context context context}}
  {R0 context {context context context}}
  {MY 0       {context dedupe dedupe dedupe dedupe}}
  {R0 staging {spill spill read read}}
}

# A row channel (role "row") opens between the first and second macros of
# the two west columns. Over the macros M6 is the only free east-west layer,
# and the wires from the lane band to the tail channel overflowed the router
# cells in front of the first column's pins (run 11), so the channel gives
# them M2 and M4 as well. It holds rows, and its height is a multiple of
# 2.16 um (eight rows and 45 M4 pitches), so the macros above it keep their
# pins on the M4 tracks.
set row_channel_height 17.28

# Channel widths in um. The lane band takes the rest of the core width, and the
# last column stands on the east edge of the core. A channel of 16.5 um keeps
# rows of 14 um after both halos and the snap of its edges to the sites.
set channel_width {
  tail    16.50
  context 16.50
  staging 16.50
}

# Macros of one column stand 0.288 um (six M4 pitches) apart. The pins on M4
# reach the macro's top and bottom edges, and two stacked edge to edge break
# the spacing between a wide and a narrow shape, which no route can mend.
set macro_stack_gap 0.288

# A channel narrower than the least row length plus both halos has no rows
# and carries wires only.
set ::env(MACRO_ROWS_HALO_X)  1.08
set ::env(MACRO_ROWS_HALO_Y)  1.08
set min_row_length            14.0
set min_channel_width         4.0

# ------------------------------------------------------------------------------
# Floorplan: taps and power grid
# ------------------------------------------------------------------------------

set ::env(TAPCELL_DISTANCE)   25
set tap_reach                 30.0

set pdn_mesh_width            1.6
set pdn_mesh_pitch            21.6

# ------------------------------------------------------------------------------
# Floorplan: pins
# ------------------------------------------------------------------------------

set ::env(IO_PLACER_H)        {M4 M6}
set ::env(IO_PLACER_V)        {M5 M7}
set clock_pin_span            16.0

# AXI4 channels on the east edge from south to north
set axi_channels              {aw w b ar r}

# ------------------------------------------------------------------------------
# Floorplan: scan
# ------------------------------------------------------------------------------

# Only the reset synchronizers may keep plain flops, which have an asynchronous
# reset and so no scan twin. A chain never ends on a synchronizer's first stage.
set reset_sync_flops          {*_reset.*}
set sync_first_stage          {*.meta*}
set scan_chains               16
set scan_chain_clock          {15 hclk}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Repairs after synthesis take no SLVT cell, which would otherwise make up a
# third of the cells once placed, against a limit of a quarter.
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL* DFFHQx4* *_ASAP7_75t_SL}

set ::env(MIN_ROUTING_LAYER)       M2
set ::env(MAX_ROUTING_LAYER)       M7

# The lane band crowds at a density of 0.7 without the routability aim, so
# placement spreads the cells for routes as well as for timing.
set ::env(PLACE_DENSITY)           0.60
set ::env(GPL_ROUTABILITY_DRIVEN)  1

# Starting utilization of each level in percent, at the widened outline
set ::env(CORE_UTILIZATION_TARGET) {hwc 61 hwc_dict 66}

# Soft blockages at channel mouths, as max density in percent (0 for none)
set mouth_blockage {
  tail    0
  context 0
  staging 0
}
set mouth_depth               10.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Both clocks enter at the north middle. The tree is priced on M5 and may route
# on M4 to M7.
set cts_wire_layer            M5
set cts_routing_layers        M4-M7
set cts_max_skew              30

# The tree builder takes the netlist's first threshold voltage (RVT) for its
# buffers, which gave 514 ps of insertion at SS in the base, and the 5% derate
# on the long unshared branches then called for hold buffers at every macro
# input and many data pins. LVT buffers gave 362 ps and a quarter of the hold
# buffers at the tree (run 16, trial).
set cts_buffers               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer           BUFx16f_ASAP7_75t_L

# Macros hang on the register tree at a net whose clock arrives this much (ps)
# before the register mean, so that the 50 ps hold of their inputs needs few
# buffers. The net is searched within the reach (um) of the clock pin, and the
# delay of the macro's own buffer is first estimated from its intrinsic delay
# (ps) and its wire (ps/um).
set macro_clock_pin           clk
set macro_clock_offset        30
set macro_clock_reach         80.0
set macro_clock_buffer        BUFx4_ASAP7_75t_L
set macro_buffer_delay        15
set macro_wire_delay          0.25
set macro_clock_tolerance     5
set macro_clock_passes        3

set cts_setup_margin          0
set cts_hold_margin           0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Sign-off's own extraction found four scan hops 2 to 6 ps short of hold at
# FF after the flow had repaired them to 0 (run 10), hence the hold margin.
set route_setup_margin        0
set route_hold_margin         10
set antenna_ratio_margin      10
set route_seed                0

# Long macro nets on the upper layers (run 19). The detailed router drew a
# context macro's long read-data net mostly on M2 and M3 where its guides were
# on M5 and M7, and the base lost 125 ps of setup against global routing (run
# 16). Nets that a macro drives (long_net_drivers macro; all takes every
# signal net) and whose pins span at least long_net_length um (half-perimeter)
# are routed on long_net_layers only; 0 leaves every net free, as in runs 16
# and 18.
foreach {name value} {LONG_NET_LENGTH 100 LONG_NET_DRIVERS macro} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set long_net_length           $::env(LONG_NET_LENGTH)
set long_net_drivers          $::env(LONG_NET_DRIVERS)
set long_net_layers           M4-M7

# Every row gap is filled, with decaps where they fit. The filler must match
# the threshold implant of its neighbours, so each flavour has its own set.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# Sheet resistance of the mesh layers in ohm/um, from the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

set final_picture_width       480
set final_picture_options {
  {Nets/Power}                     false
  {Nets/Ground}                    false
  {Nets/Signal}                    false
  {Nets/Reset}                     false
  {Nets/Scan}                      false
  {Instances/Physical/Fill cell}   false
}
