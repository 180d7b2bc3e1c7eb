=====================================================================
Run 28: whole sign-off of run 27's layouts with the repaired RTL
=====================================================================

1. What ran
===========

The sign-off command ran whole on both levels of run 27 (layouts from
commit fee2d48) with the RTL, bench and constraints of commit d5f9cf4,
which adds the bench checks for the three failures that run 27 repaired.
The two runs went side by side at four jobs each (`make release-check-hwc
release-check-hwc_dict RELEASE_JOBS=4`, with `--record`), from 06:58 UTC.
Beside them the machine ran the pin trials of run 29 and the bench of the
final drop at 24 and 32 slots.

2. Verdicts
===========

The base ended ``SIGNOFF OPEN hwc (not signed off): 27 passed; open:
goals``, the die area goal being on the pending list; it ended at 10:52
UTC, after 3 hours 55 minutes. The final drop's run had not ended at 12:34
UTC, after 5 hours 36 minutes, when the release stopped it: its timing
audit (clocks, sdc, constrained, exceptions) was still running in both
modes, so it has no verdict. Its checks that ended are in sections 3 and
4.

3. Function
===========

Design, the twelve bench runs (16 items), coverage, mutants and gate-level
simulation (24 items) passed on both levels. The new checks in the
``commands`` run gave 1.04, 1.03, 1.04 and 1.03 cycles a command for the
OPENs, the OPENs with one of another flow of the same tag, the ATTACHes and
the DICT_LOADs after a CLOSE or DETACH that leaves reads waiting for DRAM
(bench limit 1.05), and 8.0 reads and 1.0 command a cycle for eight lanes
reading beside 400 OPENs and then 400 CLOSEs of random closed flows. The
append queued behind others at its flow's CLOSE was written for each count
of earlier appends modulo four.

Mutants: the base caught 26 of 30 (86.7%, bar 85%) with the control set at
85% (bar 70%). The final drop's mutants passed (2 of 2); its percentage was not read, since the run was stopped before its report.

The bench of the final drop was also built by hand at 24 and 32 slots
(``make bench LEVEL=hwc_dict NUM_SLOTS=24`` and ``32``, about 95 minutes to
build each beside the sign-off). Eleven of the twelve runs passed at both
counts; ``commands`` failed at its check of OPENs of other flows beside
reads that a CLOSE on lane 0 left, which ran at 1.094 cycles a command
against the limit of 1.05 with no refetch met, the same at both counts::

  BENCH FAIL cycle 53954 time 44998053: 32 commands of the open_beside_close_lane0 stream took 1.094 cycles a command beside 0 refetches, limit 1.050

The run stops at its first failure, so the checks after it did not run at
those counts. The cause was not read; the README lists the miss with a
likely cause found by reading.

4. Layout and timing
====================

Base: size, placement, structure, grid, crossings, macros, equiv (6 of
6), rtl, lvs (7 of 7), electrical (13 of 13), parasitics, slack (42 of 42;
setup +27.6 ps at SS, hold +9.6 ps at FF, func mode; shift mode setup
+373.3 ps), corners, power (164.7 mW on the workload, macros 123.6 mW as
their Liberty states), ir (1.37% of VDD, 8.65 mV), routing (6 of 6), drc
(3 of 3) and the timing audit (clocks 16, sdc 23, constrained 19,
exceptions 3; ended at 14,055 s) passed. Clock latency 341.3 ps and skew
42.4 ps at SS; port register skew 22.2 ps.

Final drop: size, placement, structure, grid, crossings, equiv, electrical,
parasitics, slack (42 of 42; setup +8.1 ps at SS and hold +9.4 ps at FF,
read from its timing reports), corners, power (4 of 4), ir (1.47% of VDD),
macros, rtl, coverage, bench, gatesim and mutants passed. Three checks fail
on the router markers at the west pins of lanes 2 and 3, which run 27's
record describes and ``signoff/pending`` lists:

- lvs, 6 of 7: 25 shorts, each on a pin net of ``lane_ap_data`` or
  ``lane_rsp_data``;
- routing, 4 of 14: the rule items and 27 shorts, all at x 0.1 to 10.5 um,
  y 122.8 to 126.5 um;
- drc, 3 of 5, in the 139 of 693 windows that the deck ran on::

    fail rule/M5.S.2: 10 of 'Min. vertical spacing between M5 : 40nm' at (10.52, 125.49) in hwc, (10.52, 125.46) in hwc, (5.15, 126.44) in hwc and 7 more; stock blocks have none
    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (1.28, 122.83) in hwc; stock blocks have none

The deck's failure was not listed when the run began; the row
``hwc_dict:drc`` was added to ``signoff/pending`` while it ran.

5. Not done or unchecked
========================

- The final drop has no whole verdict: its timing audit did not end.
- The final drop's power figure and mutant percentage were not read.
- The bench at 24 and 32 slots fails one rate check (section 3); the base
  was not run at those counts.
- The final drop's router markers stay (run 29 tried pin files).
