==========================================================
Run 18: release run, make signoff from an empty build
==========================================================

1. Run
======

``make signoff`` ran from a fresh clone with an empty ``build/`` (a link to
an empty folder outside the clone), on a machine with 15 cores and 47 GB.
It builds both levels side by side at eight threads each with their flow
checks and hand-off views, compares the two revisions, and then runs both
whole sign-offs side by side at two jobs each (``RELEASE_JOBS``), with
``--record``.

The first start, from commit 6ba140e at 01:06 UTC, stopped after the flow
(16 minutes in): the release target ran the SLVT share, which reads the
floorplan check's utilization verdict, without the floorplan check, and the
share check failed on the missing verdict, as it should. Commit c8f7ccb adds
the floorplan check to the release target. The second start, from commit
c8f7ccb with ``build/`` emptied again, began at 01:23:29 UTC. Commit
c8f7ccb changes only the release target against commit 6ba140e.

2. Flow
=======

Both levels' final DEFs equal those of run 16 byte for byte (SHA-256
2a4cdea348b8ded7... for the base and 6b3543486aa7ed86... for the final
drop), so the layouts under sign-off are run 16's. The following table gives
the time at which each stage's output was written (UTC, 2026-12-22), from
the start at 01:23:29.

========================================  ==========  ==========
Stage                                     hwc         hwc_dict
========================================  ==========  ==========
Synthesis                                 01:24:11    01:24:15
Floorplan, grid, scan swap                01:24:15    01:24:18
Placement and scan stitching              01:25:14    01:25:23
Clock tree and scan order                 01:26:24    01:26:54
Global and detailed route                 01:28:36    01:30:48
Routed-wire ECO                           01:29:11    01:31:20
Parasitics (open extractor)               01:30:53    01:33:22
Last ECO, hold at both corners            01:31:15    01:33:44
Parasitics                                01:33:02    01:35:27
Last ECO, setup at SS                     01:33:17    01:35:44
Parasitics                                01:35:07    01:37:34
Final database and timing                 01:35:25    01:37:54
GDS                                       01:35:57    01:38:14
Floorplan check                           01:36:04    01:38:21
Hand-off views                            01:36:24    01:38:40
Flow gate, equivalence, scan shift,       01:37:25    01:39:36
SLVT share, clock report (done)
========================================  ==========  ==========

The flow part took 14 minutes (base) and 16 minutes (final drop). Every
flow check passed: floorplan and placement checks (utilization open at
53.0% and 56.0% against 61% and 66%, as listed in ``signoff/pending``), the
pin order check, the flow gate (setup +16.47 and +2.87 ps, hold +11.16 and
+9.67 ps), equivalence of the final netlist, the scan shift of all 16
chains, the SLVT share (0.4% and 1.1%) and the clock report. The revision
comparison passed: die area and 3,350 pins equal in both revisions.

3. Sign-off
===========

Both sign-offs started at 01:39:38 at two jobs a level. The following
events decided the run.

* 02:50: the kernel stopped the final drop's sign-off process when the
  machine's 47 GB ran out. Two trial layouts of run 19 were running beside
  the two sign-offs at that moment (section 3 of run 19). The final drop's
  sign-off was started again at 02:50:59 from the same build, at three jobs
  (``make release-check-hwc_dict RELEASE_JOBS=3``), and a 16 GB swap file
  was added to the machine.
* 04:46:42: the base's functional-mode timing audit session ended, 140
  minutes after it began (02:26:11, with its constraint read done at
  02:36:16). It is the first audit of a routed layout of this project that
  ran to its end. The shift mode's audit session began at 04:46:43, one
  second later, and not before: at two jobs (base) and at three (final
  drop) the shift mode's audit waited for the functional mode's on both
  levels.
* 05:00 to 05:01: with both levels' audits unable to end within the working
  period (the base's shift audit had 303 of about 3,270 port bits of its
  first pass after 13 minutes, the final drop's functional audit 1,927 of
  its first pass after 92 minutes), the final drop's sign-off was stopped.
  The command that stopped it also matched the parent ``make signoff``, and
  the base's sign-off ended with it. Neither run wrote its report, its
  verdict or its ``--record`` rows.

The following table gives what each sign-off reported before it was
stopped: the checks that passed and the time at which each reported,
counted from the run's start (base 01:39:38, final drop 02:50:59). Every
check that reported passed; none failed.

============  ===============  =================
Check         hwc (s)          hwc_dict (s)
============  ===============  =================
lock          0                0
size          56 or 64         63
structure     78 or 79         89
design        94 or 99         102
placement     154 or 207       104
grid          114 or 862       189
crossings     212 or 374       1,286
lvs           396 or 718       762
equiv         651 or 759       994
rtl           2,890 or 4,421   1,405
electrical    2,803 or 2,880   2,267
parasitics    2,803 or 2,887   2,275
slack         2,808 or 2,893   2,281
corners       2,808 or 2,893   2,282
power         3,302 or 4,016   2,430
ir            3,880            2,860
macros        3,584 or 4,101   2,914
bench         4,128            3,094
coverage      5,177            3,367
routing       4,242            3,691
gatesim       7,237            4,244
drc           9,535            6,039
mutants       11,367           6,803
============  ===============  =================

Until 02:50 both levels printed to one log without their names, so where
both had reported a check there, the base's time is one of the two given.
The checks clocks, sdc, constrained and exceptions (the timing audit) and
goals had not reported on either level. The layouts are run 16's, so every
figure that these checks read (setup +18.2 and +3.3 ps, hold +11.2 and
+9.7 ps, IR 1.35% and 1.62%, power, coverage, mutants) is that of run 16's
sign-off, which ran on the same bytes; this run's own figures were lost
with its unwritten reports.

The DRC deck runs 139 windows, one a job, and reported last but for the
mutants on both levels.

4. Hand-off
===========

``build/handoff/hwc/`` and ``build/handoff/hwc_dict/`` hold, for each
level: the routed database (``hwc.odb``) and DEF, the GDS with the cells'
layouts merged (macros as empty cells), the LEF abstract, the Liberty model
at SS and at FF (each written in a session of its own), the final netlist
without and with physical cells, the SPEF of the open extractor (one file,
the same for both corners, since the kit's extraction rules have one
corner), the SDC of both modes and the functional SDC as the Liberty models
read it, and a README that lists them (1.2 GB and 1.3 GB). None of them is
committed.

5. Pending rows in force
========================

The pending rows in force were those of commit c8f7ccb: the floorplan
utilization (53.0% and 56.0% against 61% and 66%) and the die area goal
(68,030 against 62,800 um2), both with the best figures of run 17's three
arrangements, and the four timing audit checks (clocks, sdc, constrained,
exceptions) with reasons starting 'tool:'. The audit rows stay: the
functional mode's audit of the base ended in 140 minutes, but no run has yet
ended both modes.

6. What the next release run needs
==================================

* Both modes' audits at once. On each level the shift mode's audit began
  only when the functional mode's had ended, so a level needs both audits
  in turn (about 140 minutes each here, beside other checks) after about 40
  minutes of layout export, parasitics and timing sessions. With at least
  four jobs a level the shift mode's audit can start beside the functional
  one; each job of the timing group holds a session of 3.5 to 4.6 GB, and
  each sign-off process about 9 to 10 GB.
* Nothing else heavy on the machine: the out-of-memory stop came from
  trial runs beside the sign-offs.
* The layouts of the flow since run 19 (trial E5) differ from run 16's, so
  the next release run signs off those.

7. Not done
===========

* No verdict of either level, no report and no ``--record`` row.
* Release 1.0 is not marked.

