==========================================================
Run 15: read data register, placement steps on, sign-off of both levels
==========================================================

1. Run
======

Trial 2 of run 14 placed both levels within the placement goal but left the
base 0.49 ps short of setup at the end, on one path:

::

   axi_rvalid (input) -> port buffer -> rebuffer (42 loads) -> AO32
     -> four hold buffers -> u_spill_fill.r_data_q[15] (D)

``axi_rvalid`` was the enable of all 256 bits of the spill and fill unit's
read data register, so it reached every bit's data pin through a select,
behind the same hold buffers that the data input needs for its zero minimum
delay at FF. Only a beat that ``r_valid_q`` marks enters the read buffer,
so the register may load in every cycle; the RTL now does so (commit
59ae96f), and the enable and its selects are gone. This is the RTL change
after freeze that the report of run 14 called for. The two placement steps
of run 14 are on in the flow (commit 2e130a3).

Both levels were built from synthesis to GDS with the change and both steps,
at eight threads, in a separate build, and the layouts were then copied into
the project's build, where sign-off ran on them. The machine had been
replaced before this run, so every stage ran again. CI on a clean clone
rebuilt the same layouts from the commits (section 3).

2. Results
==========

The following table gives the flow's figures. Up to the routed-wire ECO
they come from the router's extraction, and from the last ECO on from
OpenRCX parasitics, each corner read in a session of its own.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Synthesized cells                   110,301         117,730
WNS at placement                    +44.5 ps        +34.3 ps
WNS after the clock tree            +3.1 ps         +2.0 ps
WNS at global route                 -10.3 ps        +9.8 ps
WNS after detailed routing          -55.7 ps        -121.2 ps
WNS after the routed-wire ECO       +6.3 ps         +10.4 ps
WNS, final                          +5.89 ps        +17.12 ps
Hold, final                         +0.61 ps        +8.64 ps
Hold buffers added at the tree      1,280, 4,987,   558, 3,267,
(macro, scan, data)                 3,366           2,986
Hold buffers, final layout          1,317, 8,755,   575, 7,597,
(macro, scan, data)                 5,727           4,731
Clock insertion at SS, spread       514.9 ps,       436.1 ps,
                                    56.1 ps         43.1 ps
Port registers' worst offset, SS    23.6 ps         18.7 ps
Starting utilization                53.0%           56.0%
SLVT share, final netlist           0.4%            1.1%
Router markers, wiring faults       0, 0            0, 0
Antenna violations                  0               0
==================================  ==============  ==============

Against run 13 (both steps off, the enable in place), the placed WNS moves
from -56.9 to +44.5 ps (base) and from -126.4 to +34.3 ps (final drop), and
the final setup from +3.15 to +5.89 ps and from +4.52 to +17.12 ps. The
base's final hold of +0.61 ps is on ``axi_rdata[96]`` into
``r_data_q[96]``, the next endpoint being at +5.9 ps. The detailed route
still loses 45 to 130 ps against the global route; the routed-wire ECO wins
it back, as in run 13.

The final drop after the last ECO is shown below, with its macros and clock
nets; the base is the picture of the README.

.. image:: 15_layout_hwc_dict.png
   :width: 240

The project's checks on the final layouts, run in the separate build:

::

   flow gate: hwc passed       (setup 5.89 ps, hold 0.61 ps, 0 markers)
   flow gate: hwc_dict passed  (setup 17.12 ps, hold 8.64 ps, 0 markers)
   equiv: hwc equivalent in 46 s
   equiv: hwc_dict equivalent in 50 s
   scan: 16 chains of each level PASS, 64 bits out as shifted in
   check_floorplan: all checks passed (both levels)
   PASS die area ( 0 0 ) ( 207036 328590 ) and 3350 pins equal in both revisions

The clock report check failed on both final layouts at first: its pattern
for a clock row lacked the ``all_off`` column that the flow's report has
written since run 08, so it read no clock row. CI had run only its fault
case. The pattern now takes the column (commit 2f47831), the check passes
on both layouts, its fault case still fails, and CI runs both (commit
1250854).

3. Sign-off
===========

Sign-off ran every check but the timing audit on both final layouts, with
``--record``, at two jobs each, the two levels side by side. The lines
below are the verdicts as printed, with most notes left out.

::

   hwc (base), 159 minutes
   PASS  lock, placement, size, design, structure, grid, crossings
   PASS  lvs          7 of 7 items passed, 908 s
   PASS  equiv        6 of 6 items passed, 1851 s
   PASS  electrical   13 of 13 items passed, 4877 s
   PASS  parasitics   3 of 3 items passed, 4880 s
   PASS  slack        42 of 42 items passed, 4886 s
   PASS  corners      11 of 11 items passed, 4888 s
   PASS  macros       15 of 15 items passed, 4936 s
   PASS  rtl          6 of 6 items passed, 4936 s
   PASS  bench        16 of 16 items passed, 5341 s
   PASS  power        4 of 4 items passed, 5342 s
   PASS  ir           2 of 2 items passed, 5660 s
   PASS  coverage     3 of 3 items passed, 5674 s
   PASS  routing      6 of 6 items passed, 6098 s
   PASS  gatesim      24 of 24 items passed, 6837 s
   PASS  drc          3 of 3 items passed, 8519 s
   PASS  mutants      2 of 2 items passed, 9547 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL hwc (not signed off): 24 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record; not run: clocks, sdc,
     constrained, exceptions

   hwc_dict (final drop)
   PASS  lock, size, design, structure, placement, grid, crossings
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  lvs          7 of 7 items passed, 1005 s
   PASS  rtl          6 of 6 items passed, 3428 s
   PASS  macros       15 of 15 items passed, 3608 s
   PASS  power        4 of 4 items passed, 4539 s
   PASS  ir           2 of 2 items passed, 4903 s
   PASS  electrical   13 of 13 items passed, 5220 s
   PASS  parasitics   3 of 3 items passed, 5226 s
   PASS  slack        42 of 42 items passed, 5230 s
   PASS  corners      11 of 11 items passed, 5230 s
   PASS  bench        16 of 16 items passed, 5277 s
   PASS  coverage     3 of 3 items passed, 6176 s
   PASS  routing      6 of 6 items passed, 6331 s
   PASS  gatesim      24 of 24 items passed, 6818 s
   PASS  drc          3 of 3 items passed, 9088 s
   PASS  mutants      2 of 2 items passed, 10022 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL hwc_dict (not signed off): 24 passed; not applicable:
     frozen, antenna, rebuilt, levels, faults, record; not run: clocks, sdc,
     constrained, exceptions

The figures of both runs, from their ``report.json``:

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Setup slack, worst (func, SS)       +12.2 ps        +17.5 ps
Hold slack, worst (FF, both modes)  +1.3 ps         +8.7 ps
Static IR drop                      1.40%           1.71%
Power, workload activity            165.0 mW        172.2 mW
Line and branch coverage            99.55%,         99.55%,
                                    99.42%          99.42%
Mutants caught, all and control     26 of 30,       27 of 30,
                                    17 of 20        17 of 20
Bench runs on RTL, together         28.8 s          32.7 s
Placed cells, cell area             151,883,        159,124,
                                    21,529 um2      22,481 um2
Wire length                         1.96 m          2.07 m
Reads, commands, one-dictionary     8, 1.0, 1.0,    8, 1.0, 1.0,
commands a cycle, hit latency       6 cycles        6 cycles
==================================  ==============  ==============

The DRC check ran the deck on 139 of the die's 693 windows, as sign-off
draws them, and left out the markers of the 17 rules that stock blocks break
too (99,900 on the base, 108,255 on the final drop). The mutant survivors
are those of the earlier runs: the fill generation bit that needs two fill
slots at once, lane 7's dictionary flag (base only), the register crossing's
early error, the context table's held grant, and three control mutants (the
fill head select of bank 7, a slot's short-window flag at the top of its
count, and a dedupe read valid stuck at one). The first run of sign-off on
the final drop, on the layout of run 14, was stopped after grid, power, LVS
and equivalence had passed, when the layouts of this run replaced it.

The base's hold of +1.3 ps at FF is on the same input path as the flow's
+0.61 ps (``axi_rdata[96]`` to ``r_data_q[96]``); it is met, with the least
margin of any endpoint.

A clean clone of commit d6e5955, run with an empty home as CI runs it,
passed ``.ci/run`` in 50 minutes, and its final DEFs of both levels are byte
for byte those that sign-off read.

4. The timing audit
===================

The audit (sdc, exceptions, constrained, clocks) was started once more on
the routed base of the committed flow before this run's layouts existed, at
two jobs and beside the other runs. In its first 17 minutes of searching it
had taken 205 of the 3,311 port bits of the functional mode's first pass, a
rate that gives about 4.5 hours for that pass alone. It was stopped; the
four checks stay pending with reasons that start with ``tool:``.

5. Unchecked
============

The routed timing audit of both levels (section 4).
