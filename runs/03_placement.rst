==========================================================
Run 03: placement of both levels
==========================================================

1. Run
======

Both levels at 16 slots were placed at the widened outline of run 02, with
the scan flops swapped in after the floorplan and 16 chains stitched after
the first global placement. Timing is taken after detailed placement at the
slow corner, with ideal clocks, 5% derates on cells and nets, 10% on the
macros, 25 ps of setup uncertainty and the port budgets of the functional
constraints. Hold is not judged before the clock tree.

2. Placement settings
=====================

Two settings were changed on the final drop before the runs of section 3,
as the following table shows.

===================================  ========  ===========  ==========  =========
Setting                              WNS (ps)  TNS (ns)     SLVT share  Foreseen
===================================  ========  ===========  ==========  =========
density 0.7, timing aim only         -271      -834         not taken   163,096
density 0.6, routability aim too     -358      -1,270       33.1%       12,640
as above, no SLVT in repairs         -496      -2,790       3.4%        11,252
===================================  ========  ===========  ==========  =========

Without the routability aim the lane band and the tail and context channels
crowded, and the router foresaw 163,096 violations. With it the forecast fell
to about 12,000. Repairs then took SLVT cells for a third of all cells, over
the limit of a quarter, so the placement stage now bars SLVT and keeps the
synthesized share of 8 to 10%. The RTL moved between these runs, so the rows
compare settings only roughly.

3. Results
==========

Both levels were built from RTL commit 74933f4 with 16 slots. The following
table gives the figures after detailed placement. Cells exclude the 9,210 taps
and end caps, and utilization counts cells and taps over the core outside
the macros.

=========================  ============  ============
Figure                     hwc           hwc_dict
=========================  ============  ============
Cells after synthesis      89,667        91,679
Registers                  16,418        16,697
Cells after placement      115,196       119,094
Port buffers               3,240         3,240
SLVT share, synthesis      12.2%         8.1%
SLVT share, placement      4.6%          2.7%
Utilization at the start   41.1%         42.3%
Utilization, placed        47.3%         49.2%
WNS                        -457.7 ps     -437.3 ps
TNS                        -3,690 ns     -3,111 ns
Overflow, global route     0             0
Foreseen violations        6,851         6,026
=========================  ============  ============

Neither level meets the goal of a WNS better than -42 ps. Both pass the
floorplan check on the floorplan and on the placement, including 16 chains
(15 of about 1,100 clk flops and one of 158 hclk flops), and the early
sign-off of constraints, exceptions and taps. A fault case (a macro turned to
R180, the lane 0 and lane 7 pins swapped, chain 0 cut from ``scan_out[0]``)
fails five of the checks, as it must.

4. Worst paths
==============

Every path that misses by more than 200 ps crosses the die or runs through
a macro and its read-modify-write logic in one cycle. The following table
lists the worst start and end registers of the final drop, with the gates,
buffers and distance that the router reports for each.

============================================  ======================================  ========  =====  =======  ========
End                                           Start                                   Slack     Gates  Buffers  Distance
============================================  ======================================  ========  =====  =======  ========
``u_ctx_table.g_macro[7]`` ``wd_in``          ``u_ctx_table.g_macro[7]`` ``rd_out``   -437 ps   10     5        28 um
``g_lane[5].u_lane.rsp_data_q``               ``u_spill_fill.track_out``              -411 ps   15     12       384 um
``u_spill_fill.u_spill_stage.stored``         ``u_slot_dir.g_slot[15].end_q``         -400 ps   19     9        342 um
``g_bank[0].u_bank.g_entry[2].data_q``        ``u_append.rd_ptr``                     -387 ps   5      11       308 um
``g_bank[3].u_bank.g_entry[0].data_q``        ``u_spill_fill.track_out``              -373 ps   17     15       315 um
``u_ctx_table.g_macro[4]`` ``wd_in``          ``u_ctx_table.g_macro[7]`` ``rd_out``   -372 ps   9      5        61 um
============================================  ======================================  ========  =====  =======  ========

The base shows the same paths, led by ``u_spill_fill.track_out`` to
``g_bank[6].u_bank.g_entry[1].data_q`` at -458 ps (19 gates, 15 buffers,
309 um).

These point at the RTL. Fill and refetch data leave the spill and fill unit on
the east side and reach the tail banks' write queues and the lanes' response
registers on the west side in one cycle, through 12 to 20 gates and 170 to
400 um of wire. A register stage on that return path, near the middle of the
die, would take about half of it. The miss handler's ``flow_q`` feeds the
context macros' address through 19 gates. The context read-modify-write reads
a macro (240 ps to data with derate) and writes the new word in the same
cycle, across four macro columns. The append queue's read pointer reaches
every bank's write queue, and the staging buffer's fill decision reads the
slot directory, each across about 300 um.

5. Unchecked
============

Hold, clock skew and the clock tree are not judged at this stage. The
router's figures are a forecast, and no detailed route was run. The scan
chains were traced by the floorplan check but not shifted in simulation.
