==========================================================
Run 13: scan enable tree and the last ECO on sign-off's parasitics
==========================================================

1. Run
======

Both levels were built again from the RTL of run 11 (synthesis gave the same
110,273 and 117,221 cells) at 8 threads, side by side. The layout sessions
now read the layout constraints, in which ``scan_en`` is free of the mode
constant under a false path (commit 29b9f34). The ECO stage prices period
higher (commit 1f1364c, 5b38d58), and a last ECO in two sessions runs on the
parasitics of the open extractor that sign-off runs (commits 8921157 to
f28a0dd). The final layouts are those of commit f28a0dd.

2. Scan enable
==============

Sign-off's electrical check of run 12 failed on 53 and 40 SE pins of the
``scan_en`` tree, because a net under case analysis has no slew and gets no
repair. With the enable free in the layout sessions, port buffering and
repair built its tree, and the scan hops are timed, so hold repair now pads
them as the shift mode needs. That raised the hold buffers at scan data pins
from 1,866 (run 12, clock tree stage) to 10,275 (base, final).

3. Flow against sign-off
========================

After the routed-wire ECO the flow read -5.15 ps (base) and -2.24 ps (final
drop) on lane request paths that sign-off read as met, while sign-off failed
setup on the base by 2.0 ps at an append port path (``lane_ap_flow[3]`` to
``u_append.push_flow[3]``) and hold on the final drop by 2.6 ps at three scan
hops inside tail bank 0. Timing the same layouts in the router on sign-off's
own SPEF gave sign-off's figures within 1 ps (-2.9 ps and -2.6 ps), so the
gap lay in the extraction. The router's extraction read the gated clock
subtree of the failing hop 17 ps earlier than sign-off's (289.7 ps against
307.1 ps of capture latency at FF), whatever its options (``-exact``,
``-max_res 50``, ``-cc_model 10 -context_depth 5``, ``-lef_res``). A second
part of the gap came from the port budgets. Their reference register is the
one nearest the mean clock arrival of the corners in the session, so a
session with both corners took another register than sign-off takes at SS,
9 ps earlier for the append port.

Three changes were tried on the routed-wire ECO before the cause was known.
A higher price of period alone left -5.15 ps and -2.24 ps. A setup margin of
20 ps left the base at -22.7 ps, since the repair spread over many more ends
in crowded wires, and it was not kept. The margin of 5 ps with the higher
price is the ECO as committed.

The last ECO now extracts the ECO'd layout with OpenRCX from its DEF, as
sign-off does, repairs hold with both corners loaded, extracts again and
repairs setup at the slow corner alone. Hold repaired at the fast corner
alone had broken setup by 43 ps, so hold keeps both corners. The final
timing reads the OpenRCX parasitics too.

::

   eco_rc: both corner, worst setup -2.79 ps, hold 3.40 ps before       (hwc)
   [INFO RSZ-0032] Inserted 1211 hold buffers.
   eco_rc: slow corner, worst setup -2.37 ps, hold 20.76 ps before      (hwc)
   eco_rc: both corner, worst setup 1.74 ps, hold -2.73 ps before       (hwc_dict)
   [INFO RSZ-0032] Inserted 1587 hold buffers.
   eco_rc: slow corner, worst setup -4.53 ps, hold 10.17 ps before      (hwc_dict)

4. Results
==========

The following table gives the flow's figures of both levels. Up to the
routed-wire ECO they come from the router's extraction, and from the last
ECO on from OpenRCX parasitics.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
WNS at placement                    -56.9 ps        -126.4 ps
WNS after the clock tree            +1.7 ps         -0.7 ps
WNS at global route                 -43.6 ps        -24.5 ps
WNS after detailed routing          -37.5 ps        -104.8 ps
WNS after the routed-wire ECO       -5.15 ps        -2.24 ps
WNS, final                          +0.61 ps        +1.18 ps
Hold, final                         +3.9 ps         +2.1 ps
Hold buffers (macro, scan, data)    527, 10,275,    372, 7,419,
                                    5,746           4,039
Clock insertion at SS, spread       456.0 ps,       430.2 ps,
                                    44.6 ps         60.6 ps
Cell area, final                    21,603 um2      22,544 um2
Router markers, wiring faults       0, 0            0, 0
Antenna violations                  0               0
==================================  ==============  ==============

The flow gate passed both final layouts with only its constraint gaps open.
The final drop after the last ECO is shown below, with its macros and clock
nets; the base is the picture of the README.

.. image:: 13_layout_hwc_dict.png
   :width: 240

5. Sign-off
===========

Sign-off ran every check but the timing audit and the testbench's checks on
the final base, with ``--record``, at two jobs beside other runs. The lines
below are the verdicts as printed, with the notes left out.

::

   PASS  lock, size, design, placement, structure, grid, crossings
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 7291 s
   ERROR goals        0 of 3 items passed
         error bench_reads_per_cycle: this run measured no figure bench_reads_per_cycle
   N/A   rebuilt, frozen, antenna, levels, faults, record

Sign-off's worst slack on the base is +1.2 ps of setup (func, SS) and +3.9 ps
of hold (FF, both modes). The goals are figures of the bench, which this run
left out, so their error says nothing of the layout; the bench's figures
pass in CI's function checks. The run wrote the base's figures to
``runs/signoff.csv``.

The same run on the final drop was started after the base's, and was
stopped with it. It had passed lock, size, design, placement, structure,
grid, crossings and LVS, and the timing reports it had written (func at SS, FF and TT,
shift at SS) give +4.4 ps of setup (func, SS) and +2.0 ps of hold (FF). Its slew
report at SS lists one pin over Liberty's limit, the port buffer of
``lane_rsp_data[919]`` at 325 ps, which the ECO had named as the one slew it
could not mend, because port buffers are dont_touch.

The timing audit (sdc, exceptions, constrained, clocks) searches paths from
each port bit one at a time. On the routed base of run 12, whose functional
and shift constraints are those of run 13, it had not finished the functional
mode after 240 minutes at patience 4:

::

   ERROR sdc          0 of 1 items passed, 15750 s
         error run: openroad had not finished after 240 minutes

Runs of the audit on the layouts of run 13 were stopped, one after the
kernel had killed its timing runs for want of memory and one to leave memory
to the other sign-off runs. The four checks are pending with a reason that
starts with ``tool:``. On the placed layout, with ideal clocks and no
parasitics, the same audit finished in 9 minutes in sign-off's early run:

::

   PASS  exceptions   3 of 3 items passed, 531 s
   PASS  constrained  19 of 19 items passed, 532 s
   PASS  sdc          23 of 23 items passed, 535 s
   figures: timed_endpoints=1.0469e+05 exceptions=14 excepted_endpoints=364 max_delays_ns=0.833

The CI on a clean clone of commit 52653a5 passed in 58 minutes. Its
layouts equal those of this record (the base's final DEF is identical), its
flow gate passed both levels with every injected fault caught, both final
netlists were proven equal to the RTL (49 and 50 s), all 16 chains shifted on
both levels, and the die areas and 3,350 pins of the two revisions' final
DEFs are equal. The function checks passed there with 26 and 27 of 30
mutants caught.

6. Unchecked
============

Coverage, gate-level simulation and power were not run on the final layouts
or with the testbench of commit 597225a (coverage last passed at 500fe67).
The final drop's DRC by the deck and record, and the routed timing audit of
both levels, are open.
