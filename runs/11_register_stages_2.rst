==========================================================
Run 11: second round of register stages, global route
==========================================================

1. Run
======

Both levels were built from commit 79814be, whose RTL holds the second round
of register stages (the tables, the command unit, the slot directory, the
miss handler, the eviction order, the lanes, the append port, the crossbar,
the tail banks, the spill and fill unit and the reset copies at the top,
commits 8f0d373 to 4451e0d). The constraints hold ``scan_en`` low in the
functional mode, the floorplan has the 0.288 um gap between stacked macros,
the port buffers are dont_touch and routing repairs hold with a 10 ps
margin. The levels ran side by side at 4 threads, with ``make gds``, which
stops at the route stage when the global route overflows.

2. Results
==========

Setup closes at the clock tree stage on both levels, and both levels stop at
the global route. The following table gives the figures at the slow corner
with the flow's estimated parasitics.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Cells after synthesis               110,273         117,221
WNS at placement                    -138.8 ps       n/a
WNS after the clock tree            +7.1 ps         +0.4 ps
Hold after the clock tree           +3.4 ps         +0.7 ps
Hold buffers (macro, scan, data)    178, 2679,      404, 1541,
                                    2207            2296
Logic cells after the clock tree    140,950         149,762
Cell area after the clock tree      20,535 um2      21,526 um2
Gcell edges over capacity           20              17
==================================  ==============  ==============

The synthesized counts passed 110,000 with the register stages, against the
specification's plans of 80,000 and 86,000. The final drop's placement WNS
was not kept, because the run of attempt B below wrote over it.

3. Diagnosis
============

Every overflow of both levels lies in one column of router cells, at x from
21.66 to 22.23 um, in front of the west pin edge of the first macro column
(tail banks 0 to 2, pins on M4). The router reports the lane band beside
banks 0 and 1 as short of room:

::

   [INFO GRT-1286] Routing has little room in the area from (0.0, 65.0) to
   (22.2, 149.3) um: 3114 nets must cross its edge, and at these settings the
   router counts 3779 tracks across it.

Wires from the lane band to the east cross the tail columns on M6, the only
free east-west layer over the macros, and the macro pins take most of M4 and
M2 at the column edge, so the router cells in front of the pins carry both.
Run 09 routed the base with no overflow at the same outline, so the RTL of
this round took the band over its capacity.

Two attempts were judged at the global route:

==========  ==================================================  =====================================
Attempt     Change                                              Result
==========  ==================================================  =====================================
A           soft blockage holding the lane band to 45%          placement WNS -1,115 ps (hwc) and
                                                                -527 ps (hwc_dict); router probe
                                                                2,416 and 382 edges over capacity
B           tail channel 0.146 um wider, so the first column's  WNS +0.1 and +0.4 ps after the tree;
            pin edge lies on a router cell boundary             25 and 20 edges over, now in the cell
                                                                column west of the new edge
==========  ==================================================  =====================================

Attempt A moved lane logic away from its ports and macros, which lengthened
the very wires that cross the band's edge. Attempt B showed that the shortage
follows the pin edge, not the cut of a router cell. Neither change was kept.
The cure needs more east-west tracks past the first tail column, or fewer
wires across it, which is a change of the floorplan (for example a row
channel between the stacked tail macros, or the first column's pins facing a
channel of their own).

4. Unchecked
============

No detailed route, final database, GDS or sign-off run exists for this RTL.
The setup and hold figures are the flow's, with estimated parasitics.
