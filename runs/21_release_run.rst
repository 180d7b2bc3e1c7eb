==========================================================
Run 21: release run, SIGNOFF OPEN on the die area goal alone
==========================================================

1. Run
======

``make signoff`` ran from a fresh clone of commit 253b215 with an empty
``build/`` (a link to an empty folder outside the clone), on a machine with
15 cores, 47 GB of memory and 32 GB of swap, with nothing else running,
from 09:13:42 UTC on 2026-12-22. Both levels were built side by side at
eight threads each, and both whole sign-offs ran side by side at four jobs
each, with ``--record``.

2. Flow
=======

Both final DEFs equal those of run 19's trial E5 and run 20 byte for byte
(SHA-256 bdb12a1bed9e7d8e... and 3ff9aa6e945e1a2e...). The flow ended at
09:19:58 (base) and 09:25:57 (final drop). Every flow check passed: flow
gate (setup +24.56 and +9.91 ps, hold +11.13 and +9.65 ps), equivalence,
scan shift of all 16 chains, SLVT share (0.4% and 1.2%), clock report
(``clk`` at SS 360.9 and 364.6 ps, spread 40.0 and 42.8 ps; hold buffers
5,895 and 6,948) and the revision comparison (die area and 3,350 pins
equal). Utilization stays open at 53.0% and 56.0%, as listed in
``signoff/pending``.

3. Sign-off
===========

Both sign-offs began at 09:25:57. The base's ended at 10:39:43 and the final
drop's at 11:30:29, so the whole run took 2 hours 17 minutes. The timing
audit of both modes ran at once on each level: on the base from 09:38:59 to
10:35:28 (shift) and 10:39:25 (functional), on the final drop from 09:42:06
to 11:16:06 (shift) and 11:30:15 (functional), about 3,270 port searches a
pass, before and after the exceptions. Memory peaked at 40.5 GB used with
2.6 GB of swap (a sample a minute). The following table gives each check's
result and the time at which it ended, in seconds from the sign-off's
start, as the report gives them.

============  ========  ==========  ========  ==========
Check         hwc       ended (s)   hwc_dict  ended (s)
============  ========  ==========  ========  ==========
lock          2/2                0  2/2                0
size          2/2               29  2/2               31
placement     4/4               29  4/4               31
structure     7/7               41  7/7               47
grid          7/7               53  7/7               55
design        14/14             78  14/14            110
crossings     5/5               96  5/5              122
equiv         6/6              236  6/6              300
lvs           7/7              277  7/7              320
rtl           6/6              563  6/6              781
parasitics    3/3              784  3/3              973
electrical    13/13            785  13/13            974
corners       11/11            786  11/11            976
slack         42/42            786  42/42            976
coverage      3/3              786  3/3              921
power         4/4              828  4/4              975
bench         16/16            975  16/16            845
macros        15/15          1,107  15/15          1,080
ir            2/2            1,496  2/2            1,314
routing       6/6            1,640  6/6            1,372
gatesim       24/24          1,718  24/24          1,777
drc           3/3            2,448  3/3            2,448
mutants       2/2            3,054  2/2            3,058
exceptions    3/3            4,408  3/3            7,458
clocks        16/16          4,408  16/16          7,458
constrained   19/19          4,408  19/19          7,458
sdc           23/23          4,413  23/23          7,459
============  ========  ==========  ========  ==========

Goals is open on both levels (3 of 4): the die area, 68,030 um2 against
62,800 um2, the row that ``signoff/pending`` lists. Antenna, frozen, rebuilt,
levels, faults and record are not applicable. The verdicts are::

  SIGNOFF OPEN hwc (not signed off): 27 passed; open: goals
  SIGNOFF OPEN hwc_dict (not signed off): 27 passed; open: goals

Setup at SS is +22.9 ps (base) and +11.6 ps (final drop), hold at FF +11.1
and +9.7 ps; IR drop 1.35% and 1.62% (VSS); power 164.0 and 171.3 mW;
mutants 26 and 27 of 30 caught (control 17 of 20 each); coverage 99.55% of
lines on both. The audit checks (sdc 23 of 23, constrained 19 of 19,
exceptions 3 of 3, clocks 16 of 16) passed on the routed layouts for the
first time, and the sign-off noted that nothing fails under their four
'tool:' rows, which were removed from ``signoff/pending``. The figures are in
``runs/signoff.csv``. Why the audit ran at about 0.55 s a search, against
0.9 to 3.9 s in run 16, was not read; the machine was a new one.
