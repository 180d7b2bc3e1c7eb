==========================================================
Run 12: row channel past the first tail column, both levels routed
==========================================================

1. Run
======

Both levels were built to GDS from the RTL of run 11 with the floorplan of
commit dbcbd7a, which opens a row channel of 17.28 um between the first and
second macros of the two west columns, and with the clock tree fallback of
commit 7539c6e. The levels ran side by side at 4 threads. The final drop's
clock tree was built before the fallback was committed. Its macros all found
a tap within the first reach, where the committed script gives the same
result. Sign-off then ran the checks of timing, electrical limits, routing,
structure, crossings and equivalence on each routed level.

2. Cause and fix
================

Every overflow of run 11 lay in front of the first tail column's pins,
where M6 was the only free east-west layer over the macros. The row channel
gives the wires from the lane band M2 and M4 past the first two columns. Its
height is a multiple of 2.16 um, because a first try at 16.2 um left the
upper macros' pins off the M4 tracks, and detailed routing stopped with
1,068 pins that had no access point. With the channel, the staging read
macro found no free tree net within 80 um for its clock tap, so the tap
search now goes twice as far before it gives up.

3. Results
==========

Both levels routed with no overflow and no marker. The following table gives
the flow's figures, at the slow corner for setup and the fast corner for
hold.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Starting utilization                53.1%           55.7%
WNS at placement                    -100.6 ps       -94.3 ps
WNS after the clock tree            +2.4 ps         +0.1 ps
WNS after detailed routing          -207.3 ps       -206.7 ps
TNS after detailed routing          -4.3 ns         -3.7 ns
Hold after detailed routing         +2.8 ps         +0.8 ps
Hold buffers (macro, scan, data)    891, 1866,      266, 2833,
                                    3099            3166
Gcell edges over capacity           0               0
Router markers                      0               0
Antenna violations                  0               0
Cell area after routing             21,289 um2      22,377 um2
==================================  ==============  ==============

The failing setup paths of both levels run from a context macro's read data
into the context table's data registers (``u_ctx_table.data_word`` and
``data_other``), some 356 um from the macro. At the global route the worst
path was +1.2 ps (hwc) and -15.2 ps (hwc_dict), so these paths lost up to
200 ps in detailed routing. They lost it to detours of a
few long nets.

4. ECO
======

An ECO stage now runs the router's own repair on the extracted routes of the
routed database, with the fill taken out first and put back after. On both
levels it first moved 17 late nets to faster layers and routed only those
again. That closed setup on the base, and on the final drop two rounds of
repair took the rest (-7.4 ps to +0.8 ps). The base's log:

::

   eco: worst setup -204.54 ps before
   [INFO RCX-0972] Faster layers for late nets (17): setup slack 4.676, total 0.000, hold slack 2.795
   eco: 0 markers left after mending
   eco: 0 wiring faults
   eco: 0 antenna violations
   eco: worst setup 3.89 ps, hold 10.06 ps after

The following table gives the final databases after the ECO. The flow gate
passed both, with only its constraint gaps open (the reset inputs without
input delay and the 42 unread input bits).

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
WNS before the ECO                  -204.5 ps       -203.8 ps
WNS after the ECO                   +3.9 ps         +0.8 ps
Hold after the ECO                  +10.1 ps        +10.0 ps
Router markers, wiring faults       0, 0            0, 0
Antenna violations                  0               0
==================================  ==============  ==============

The final drop after the ECO is shown below, with its macros and clock nets;
the base is the picture of the README.

.. image:: 12_layout_hwc_dict.png
   :width: 240

5. Sign-off checks
==================

Sign-off ran its timing, electrical, structure, crossing and equivalence
checks on both final databases after the ECO.

::

   hwc       PASS  slack        42 of 42 items passed
             FAIL  electrical   11 of 13 items passed
                   fail slew/func/SS: 53 pins over; worst g_bank[3].u_bank.g_entry[0].u_gate.u_icg/SE 0.3846 ns (at most 0.32)
             PASS  structure, equiv, crossings
   hwc_dict  PASS  slack        42 of 42 items passed
             FAIL  electrical   11 of 13 items passed
                   fail slew/func/SS: 40 pins over; worst fill_row_q[1]$_DFF_P_/SE 0.3771 ns (at most 0.32)
             PASS  structure, equiv, crossings

Every pin over the slew limit is on the ``scan_en`` tree (scan flop and clock
gate SE pins and the buffers that drive them), in both modes. Both modes
hold ``scan_en`` by case analysis, so the flow's electrical repair never
treats its net. The repair needs the enable free of the case analysis in the
layout sessions, for example under a false path, which is the next change.

6. Unchecked
============

Sign-off's routing check was still running at the time of this record. The
coverage, gate-level simulation, power, IR drop, DRC and LVS checks and the
timing audit were not run on these layouts, and no whole sign-off run exists
for them.
