==========================================================
Run 06: final database, GDS and early layout sign-off
==========================================================

1. Run
======

The final stage was run on the routed layouts of run 05 (RTL of run 03). It
extracts the routed wires, writes the final database, DEF, netlist without
taps and fillers, and SPEF, and reports timing and the clock trees at both
corners. KLayout then merges the routed DEF with the layouts of the R, L and
SL cells into ``6_final.gds``. The pin order is read from the DEF, and a
picture of 480 pixels in width is drawn from it.

2. Results
==========

The following table gives both levels after the final stage. Times are wall
times at 4 threads, with the two levels side by side.

===============================  ============  ============
Figure                           hwc           hwc_dict
===============================  ============  ============
WNS, setup, slow                 -302.1 ps     -284.4 ps
TNS, setup                       -1,536 ns     -1,458 ns
Worst hold, slow / fast          +1.5 ps       +1.0 ps
Insertion delay, clk, slow       373.0 ps      378.5 ps
Insertion delay, clk, fast       229.0 ps      235.1 ps
Port offset, slow / fast         38.6 / 25.7   29.4 / 12.2
Macro offset, slow               -17 to -67    -6 to -67
Hold buffers, all                7,703         7,882
Hold buffers at macro inputs     448           631
Hold buffers at scan inputs      6,369         6,194
SLVT share                       1.5%          1.5%
Router violations                23            23
Wire length                      1.870 m       1.876 m
Clock tree stage                 2.5 min       2.5 min
Route stage                      8.7 min       7.7 min
Final stage                      0.7 min       0.7 min
GDS merge                        0.5 min       0.5 min
===============================  ============  ============

The GDS holds 278 cells. The three fakeram masters stay empty, because the
platform has no layout of them, and every other cell has its drawn layout.
The pin order lists 3,348 signal pins: 2,480 on the west edge (M4 and M6),
153 on the north edge, 682 on the east edge and 33 on the south edge. The
clock and reset pins sit between 104.65 and 111.50 um on the north edge.
The picture shows the macros and the clock nets at 174 KB, since the signal
and supply wires would hide the tree at that size.

3. Layout sign-off
==================

The layout groups of sign-off were run on the routed base, in 29 minutes.

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 112 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  macros       15 of 15 items passed, 261 s
   FAIL  routing      4 of 7 items passed, 1726 s
         fail rules/Metal_Spacing/M4: 17
         fail rules/Short/M4: 6
         fail shorts: 3 shorts: VSS to _019107_ on M4 at 71.812 86.220 um

Every failure is one of the stacked-macro places of run 05, section 3. Opens
and wires outside the die passed. The sign-off configurations already name
the final DEF and GDS, so no key is needed.

4. Current RTL with the pins of run 03
======================================

Run 05 found that the current RTL and pins overflow at the global route. To
tell the two apart, the netlist of RTL commit defeaa1 was placed with the
pins of run 03 and probed. The router foresaw 9,257 violations, 0.6 a net
(the design will route), with 3,883 in the lane band, against 108,241 and
52,302 with the pins of commit f964823. The pins, not the RTL, cause the
overflow.

Both levels were then taken from the netlist of defeaa1 to GDS in a scratch
copy of the flow with the pins of run 03 and the gap of 0.288 um between
stacked macros of run 05. The following table gives the results.

===============================  ============  ============
Figure                           hwc           hwc_dict
===============================  ============  ============
WNS at placement                 -421.8 ps     -390.4 ps
WNS, setup, slow                 -285.0 ps     -289.4 ps
TNS, setup                       -1,109 ns     -1,397 ns
Worst hold                       +2.9 ps       +0.3 ps
Insertion delay, slow / fast     383 / 242     393 / 252
Port offset, slow / fast         47.0 / 18.0   39.0 / 23.9
Macro offset, slow               -88 to -6     -107 to +2
Hold buffers, all                8,438         7,554
Hold buffers at macro inputs     973           1,062
Hold buffers at scan inputs      6,153         5,544
SLVT share                       1.6%          2.0%
Router violations                0             0
Route stage                      50.4 min      12.5 min
===============================  ============  ============

The route of the base took 65 router passes and ended with 25 to 47 markers, which
the router's mending cleared. The layout groups of sign-off passed on the
final drop in 19 minutes.

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 107 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  macros       15 of 15 items passed, 238 s
   PASS  routing      6 of 6 items passed, 1143 s

The port offset of the base, 47.0 ps at the slow corner, breaks the bar of
41.7 ps. Once the tree is routed, its latest registers arrive 66 ps (base)
and 39 ps (final drop) after the mean, while the tree builder had reported a
skew of 15 to 20 ps. On the final drop the latest 400 registers all hang on
eight neighbouring leaves of one branch. The macro hook-up also spreads
wider on this netlist: its passes end up to 60 ps off the target, so some
macros take far more hold buffers than others.

5. Unchecked
============

The layouts of sections 1 to 3 rest on the RTL of run 03 and the pins before
commit f964823, and those of section 4 on a scratch floorplan that the
project does not hold. Sign-off timing, the clock check, DRC and LVS were not
run, so the port offset was not judged by sign-off itself. The final netlist
was not simulated or checked against the RTL.
