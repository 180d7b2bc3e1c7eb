==========================================================
Run 05: routing of both levels and the stacked macros
==========================================================

1. Run
======

The route stage was developed on the clock trees of run 04, which rest on the
placements of run 03 (RTL commit 74933f4). Each level ran at 4 threads, side
by side. The stage routes globally on M2 to M7 with the clock on M4 to M7 and
stops if any gcell edge overflows. It then repairs design rules, setup and
hold on the global routes, checks antennas, routes in detail, repairs hold
once more on the extracted wires, fills every row gap and extracts again.

The global route of the base closed without overflow, as the router reported.

::

   20% of the die asks for more than detailed routing can fill, up to 131%
   near (4.6, 159.6) um. With 5194 tracks over 115% and 0 gcell edges short
   of free tracks (0.1 tracks a crowded gcell), most such dies close.

Detailed routing of the base went from 26,779 violations after the first
pass to 23 after eight rounds, in 4 to 5.5 minutes. The final drop went from
25,524 to 21.

2. Faults found and fixed
=========================

The first runs stopped or misreported in four places, each fixed in the
stage script.

1. Fill stopped on ``No fillers found for LVTN``. Every threshold flavour
   needs fillers and decaps of its own implant, so the fill list holds the R,
   L and SL sets.
2. Extraction refused the layout for the three shorts that the router left
   (``3 faults of the layout; no parasitics are kept``). It now lets them
   through, since the route is judged by the router's count.
3. The extracted values did not reach the timer, so the route stage reported
   the global-route estimates (hold +0.5 ps) and the final stage timed wires
   of no load (hold -47.5 ps). Both now hand the extraction to the timer.
4. On extracted wires hold missed by 5.5 ps (base) and 9.4 ps (final drop),
   mostly on scan inputs. One repair on the extracted routes, with only the
   changed nets routed again, brought both above zero.

The following table gives the base before and after the fixes of items 3
and 4, at the slow corner for setup and over both corners for hold.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
WNS, setup                  -356 ps       -302 ps
TNS, setup                  -2,107 ns     -1,536 ns
Worst hold                  +0.5 ps       +1.5 ps
Hold buffers                7,235         7,703
Router violations           23            23
==========================  ============  ============

The figures before come from the global-route estimates. The repair on the
extracted routes added 468 hold buffers on the base and 820 on the final
drop.

3. Stacked macros
=================

Every violation left lies where two macros of one column meet. The 23 of the
base are 17 spacing violations and 6 shorts on M4, one at each of the 17
boundaries.

::

   violation type: Metal Spacing
       srcs: net:_018339_ inst:g_bank\[0\].u_bank.u_sram.u_macro
       bbox = (21.8060, 86.1600) - (21.8300, 86.2080) on Layer M4
   40 pair(s) of macros abut, and their pins or obstructions meet or are
   too near

Net ``_018339_`` is ``rd_out[0]`` of ``g_bank[1]``, whose lowest pin lies
48 nm above its edge. The macro below ends its M4 obstruction at that edge,
and M4 needs 72 nm between a wide shape and a narrow one, so the pin breaks
the rule wherever two macros are stacked without a gap. No route can mend
this.

To prove the cure, the base was floorplanned again in a scratch copy of the
flow with 0.288 um (six M4 pitches) between stacked macros and taken through
placement, the clock tree and routing. The following table compares it with
the columns as they stand.

========================  ==============  ==============
Figure                    Stacked, 0 um   Gap of 0.288 um
========================  ==============  ==============
Router violations         23              0
Checker violations        26              0
Detailed route time       5.4 min         11.8 min
Abutting macro pairs      40              12
========================  ==============  ==============

The 12 pairs that still abut are the back-to-back columns, where only
obstructions meet. The floorplan check counts any gap under a row as room
for no row, so it would need the same allowance.

4. Current RTL
==============

Both levels were then built from RTL commit defeaa1 with the pins of commit
f964823, and both stopped at the global route as the stage requires.

========  ==================  ==================  =======================
Level     WNS at placement    Edges short         Worst place
========  ==================  ==================  =======================
hwc       -404.9 ps           25                  152% at (21.7, 180.1)
hwc_dict  -419.9 ps           16                  145% at (21.7, 142.5)
========  ==================  ==================  =======================

The router's probe of the new base placement foresees 108,241 violations, 5.5
a net, with 52,302 in the lane band against 1,921 in run 03. The crowding
sits along the pins of the west edge, which now lie at places computed from
their names. A probe with the pins of run 03 on the new netlist is recorded
in run 06.

5. Unchecked
============

The stage figures of sections 1 to 3 rest on the RTL of run 03, which has
since moved. Timing after routing is the router's own extraction, not
sign-off's. Antennas could not be judged, because the technology LEF of
ASAP7 has no antenna rules and every count is zero by construction.
