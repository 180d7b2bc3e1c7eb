===============================================================
Run 24: whole sign-off of the final drop, timing audit included
===============================================================

1. Run
======

Runs 22 and 23 left the final drop of the repaired RTL without a verdict,
because its timing audit did not end within a working period. This run ran
the final drop's whole sign-off at four jobs with ``--record`` on a fresh
clone of commit c2a57ec, starting at 22:52:51 UTC on 2026-12-23. Bench builds of four threads ran
beside it throughout, and the function checks of both levels at commit
f3210f8 from 03:04 to 03:33.

The layout was not rebuilt. Its files (synthesized netlist, final database,
DEF and GDS) were copied from run 23's build folder, which the flow made
from commit e0f0611. Commits e0f0611 and c2a57ec hold the same RTL,
constraints, flow scripts, tool settings and design descriptions; they
differ in the bench (two checks for mutant survivors), documents and the
pending list. The DEF is the one of runs 22 and 23 (SHA-256
3c827d10c6d8791c...), so the bench, mutant and coverage checks of this run
judge the bench of c2a57ec on the same layout.

2. Result
=========

The verdict is::

  SIGNOFF OPEN hwc_dict (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives each check's result and the time at which it
ended, in seconds from the sign-off's start, as the log gives them.

===========  ==========  ===========
Check        hwc_dict      ended (s)
===========  ==========  ===========
lock         2/2                   0
size         2/2                  54
structure    7/7                  96
grid         7/7                 105
design       14/14               110
placement    4/4                 113
crossings    5/5                 262
lvs          7/7                 746
electrical   13/13             1,849
parasitics   3/3               1,855
slack        42/42             1,859
corners      11/11             1,859
equiv        6/6               1,900
rtl          6/6               2,118
bench        16/16             2,291
power        4/4               2,527
ir           2/2               2,706
macros       15/15             2,859
coverage     3/3               2,896
routing      6/6               3,544
gatesim      24/24             3,833
drc          3/3               5,660
mutants      2/2               6,408
exceptions   3/3              18,444
clocks       16/16            18,444
constrained  19/19            18,444
sdc          23/23            18,447
goals        3/4 (open)            0
===========  ==========  ===========

The whole run took 18,447 s (5 hours 7 minutes) and ended at 04:00 UTC on
2026-12-24. The four audit checks passed, and the sign-off noted that
nothing fails under their four 'tool:' rows, which were removed from
``signoff/pending``. The die area goal (68,030 um2 against 62,800 um2) is the
one open item, as on the base in run 22. The IR drop (1.62% on ``VDD``,
1.59% on ``VSS``), the worst hold (+8.8 ps at FF) and the mutant survivors
(1, 16, 25, 103 and 106) are those of run 23, and setup at SS is +13.1 ps.

The report gives these figures::

  PASS  exceptions   3 of 3 items passed, 18444 s
  PASS  clocks       16 of 16 items passed, 18444 s
  PASS  constrained  19 of 19 items passed, 18444 s
          note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
  PASS  sdc          23 of 23 items passed, 18447 s
  total        172 mW on the run test=workload, mode func, corner SS
  power_mw=171.98 setup_slack_ns=0.0131 hold_slack_ns=0.008758 timed_endpoints=1.0727e+05
  exceptions=14 excepted_endpoints=364 wire_length_um=2.0617e+06 cell_area_um2=22043

Of the 172.0 mW, the macros take 123.9 mW (an estimate from their models),
and the wire capacitance is 407.0 pF at each corner. The figures are in
``runs/signoff.csv``.

3. Timing audit time
====================

The audit searches the paths from each of 3,269 ports (1,785 inputs and
1,484 outputs), once with the path exceptions held back and once with them
applied, in each mode, both modes at once on one thread each. Its first
pass began at about 23:34 and ended at about 01:20 in both modes. The second
pass of the shift mode ended between 03:25 and 03:35, and that of the
functional mode at about 03:59. A search from an input took about 3.6 s in
the first pass and 4 to 10 s in the second, while bench builds and the
function checks of commit f3210f8 ran beside it; a search to an output
took about 0.2 s. The audit was the last check to end, about 3 hours 20 minutes
after the mutants check.

4. Not done or unchecked
========================

- The layout was taken from run 23's build folder, not rebuilt in this
  run. Run 23 had rebuilt it byte for byte from commit e0f0611, whose flow
  inputs equal those of c2a57ec.
- The base was not signed off again. Its verdict remains that of run 22
  (SIGNOFF OPEN on the die area goal alone), with the figures of run 23.
- The bench checks added after commit c2a57ec (held dictionary reads across
  ATTACH and DETACH, and the tests' flow numbering at 24 and 32 slots) are
  not in this run. The function checks (lock, design, bench, mutants,
  coverage) passed on both levels at commit f3210f8, which holds them,
  with the mutant and coverage figures of this run.
