==========================================================
Run 10: first whole sign-off run, routed base
==========================================================

1. Run
======

The sign-off command ran in full on the routed base of run 09 (RTL commit
ccfe75b, layout of commit b0ab5bb) with the constraints and configuration of
commit ac26984, in which ``scan_en`` is held low by case analysis in the
functional mode. The run took 110 minutes. It is the first whole run of the
project, so it also shows which configuration entries were missing.

2. Results
==========

The following lines are the verdicts as printed, with the notes left out.

::

   PASS  lock, size, placement, design, grid, macros, equiv, rtl
   PASS  parasitics, corners, power, drc, ir
   FAIL  structure    4 of 6 items passed
         fail constant_output: 32 constant outputs not listed under [[allow]]
         fail unread_input: 42 unread inputs not listed under [[allow]]
   ERROR coverage     1 of 2 items passed (test=reset_core does not pass)
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed (test=reset_core does not pass)
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 83 crossings with no [[crossing]] entry
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to _022822_ to _024614_
   FAIL  gatesim      22 of 24 items passed (test=reset_core, synth and final)
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.15598 ns; 1831 of 47256 endpoints miss, by 71.01 ns in all
         fail hold/func/FF: -0.006134 ns; 4 of 47256 endpoints miss
   FAIL  routing      4 of 7 items passed
         fail rules/Metal_Spacing/M4: 17
         fail rules/Short/M4: 4
         fail shorts: 2 shorts: VSS to _024614_ on M4 at 71.812 86.220 um
   ERROR sdc, exceptions, constrained, clocks
         error run: openroad had not finished after 60 minutes
   PASS  goals        3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for hwc

The run's figures are given in the following table.

=========================  ============
Figure                     hwc
=========================  ============
Synthesized cells          101,660
Cell area                  19,370 um2
Wire length                1.845 m
Power, workload run        159.5 mW
Setup slack, func SS       -156 ps
Hold slack, FF             -6.1 ps
=========================  ============

The worst setup path runs from a lane's L0 register into the slot
directory's error flag (``g_lane[1].u_lane.q0`` to ``u_slot_dir.l1_err_q``).
The flow's own report of the same layout gave -302 ps, because it still timed
``scan_en`` at the core clock. The hold misses are scan hops inside a tail
bank (``fl_data_q`` to ``g_entry[1].data_q``), 2 ps at TT and 6 ps at FF.

3. Diagnosis and fixes
======================

Structure and crossings failed on missing entries only. The 32 constant
outputs are the fixed AXI4 fields and the five low write address bits, and
the 42 unread inputs are the offset bits 3 to 0 of each lane, ``axi_bid``,
``axi_rid``, ``axi_rlast`` and ``ahb_htrans[0]``. Both lists and the register
crossing's and resets' synchronizers are now in the sign-off configuration.
Run again on the same layout, structure listed exactly those bits and
crossings passed 5 of 5.

The six ports that meet logic directly are ``lane_ap_data`` inputs whose port
buffers repair took into its own buffer chains at placement and removed at
routing. The port buffers are now dont_touch. A placement of the base with
that change left every input port on its own buffer.

The hold misses come from the difference between the flow's extraction and
sign-off's. Routing now repairs hold with a margin of 10 ps.

The four timing audit checks share one session, which searches the paths
from each port bit apart. A probe on the same layout took 2.2 to 2.6 s a
port bit, with or without a common period of the two clocks, so the 3,311
ports need about 2.5 hours a mode, and the session stopped at its one-hour
time-out near port 1,000. The configuration now sets ``patience = 4``. The
record item needs a run with ``--record``.

The LVS short and the routing failures lie where two macros of a column abut
(the M4 pins at y = 86.2 um, the top of the first macro row), as in runs 05
and 09. The floorplan now leaves 0.288 um between stacked macros, which
cleared them in the trial of run 05.

4. Unchecked
============

The final drop was not run. The clock, constraint and exception checks did
not finish. The bench, coverage, mutant and gate-level
verdicts wait on ``test=reset_core``. The sign-off DRC deck ran on 139 of the
die's 693 windows and leaves 108,322 markers of 14 rules that stock blocks
break too unjudged. Macro power and IR drop rest on the macros' Liberty and
the specification's macro power.
