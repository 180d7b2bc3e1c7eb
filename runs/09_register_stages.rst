==========================================================
Run 09: both levels on the RTL with register stages
==========================================================

1. Run
======

Both levels were built with ``make final gds final-picture`` from RTL commit
ccfe75b, which holds the register stages of commits 372835f and ccfe75b, with
the committed pin file of commit 909d6ec and the macro hook-up of run 08. The
two levels ran side by side at 4 threads each, from synthesis on.

2. Results
==========

The base went through to GDS in 17 minutes. The final drop stopped at the
global route, as the route stage requires.

::

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can
   fill, up to 141% near (21.7, 136.8) um. With 5313 tracks over 115% and 3
   gcell edges short of free tracks (0.1 tracks a crowded gcell), it is
   unlikely to close
   route: global route overflows, detailed routing not started

The router's probe of that placement foresees 119,980 violations, 4.3 a net,
with 59,990 in the lane band. The following table gives both levels. Times
are at the slow corner unless noted.

===============================  ============  ============
Figure                           hwc           hwc_dict
===============================  ============  ============
Cells after synthesis            101,681       106,572
Registers                        21,926        22,297
WNS at placement                 -371.2 ps     -294.7 ps
Stage reached                    GDS           global route
WNS, setup                       -301.7 ps     -379.6 ps (tree)
WNS, setup, clk group            -162.1 ps     n/a
TNS, setup                       -452 ns       -1,399 ns (tree)
Worst hold, slow / fast          +3.4 / +1.3   +0.04 (tree)
Insertion delay, clk, slow       369.9 ps      357.0 ps (tree)
Insertion delay, clk, fast       228.0 ps      222.9 ps (tree)
Port offset, slow / fast         20.3 / 17.7   7.5 / 9.9 (tree)
All offset, slow / fast          35.8 / 17.7   9.6 / 20.8 (tree)
Macro offset                     -97 to 0 ps   n/a
Hold buffers, all                9,403         7,170 (tree)
Hold buffers at macro inputs     262           380 (tree)
Hold buffers at scan inputs      7,039         4,991 (tree)
Gcell edges over capacity        0             3
Router violations                21            n/a
SLVT share                       0.7%          1.3%
Cell area with taps              19,638 um2    19,914 um2
Wire length                      1.845 m       n/a
Detailed route                   7.8 min       n/a
===============================  ============  ============

Figures marked "tree" come from the clock tree stage, the last that the final
drop completed. The setup WNS of the base is the ``scan_en`` path to the
``hclk`` registers of run 04. The worst ``clk`` path improved from -302 ps
(run 05) to -162 ps with the register stages.

The routed base is shown below with its macros and clock nets. The signal and
supply wires are left out to keep the picture under 200 KB.

.. image:: 09_layout_hwc.png
   :width: 240

3. Diagnosis
============

The 21 router violations of the base (24 by the checker, 20 spacing and 4
shorts on M4) lie where stacked macros meet, as in run 05. The gap of
0.288 um that clears them is not in the floorplan yet.

The final drop has grown by 14,900 cells since run 03 and fills the free core
to 78% after the tree. Its lane band, next to the pin face of the first macro
column, asks for 141% of what the router can fill, so the overflow is one of
placement density there, not of the route stage.

4. Layout sign-off
==================

The layout groups of sign-off ran on the routed base in 21 minutes.

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  macros       15 of 15 items passed, 112 s
   FAIL  routing      4 of 7 items passed, 1236 s
         fail rules/Metal_Spacing/M4: 17
         fail rules/Short/M4: 4
         fail shorts: 2 shorts: VSS to _024614_ on M4 at 71.812 86.220 um

Every failure lies at a stacked-macro boundary. On the trial floorplan with
the gap, routing passed on both levels (run 06, section 4).

5. Unchecked
============

The final drop has no routed layout, GDS or pin order on this RTL. One macro
of the base arrives at the register mean instead of 30 ps early. Sign-off
timing, DRC and LVS were not run.
