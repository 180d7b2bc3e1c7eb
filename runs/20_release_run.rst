==========================================================
Run 20: release run on the present flow, four sign-off jobs a level
==========================================================

1. Run
======

``make signoff`` ran from a fresh clone of commit 253b215 with an empty
``build/`` (a link to an empty folder outside the clone), on a machine with
15 cores, 47 GB of memory and 32 GB of swap, with nothing else running. It
builds both levels side by side at eight threads each with their flow
checks and hand-off views, compares the two revisions, and then runs both
whole sign-offs side by side at four jobs each (``RELEASE_JOBS``, whose
default commit 253b215 raised from two), with ``--record``. Commit 253b215
changes only that default against commit acf6d04, and the flow, constraints,
RTL and testbench are those of commit ebaf6f1 (run 19's trial E5). The run
began at 07:36:17 UTC on 2026-12-22.

2. Flow
=======

Both levels' final DEFs equal those of run 19's trial E5 byte for byte
(SHA-256 bdb12a1bed9e7d8e... for the base and 3ff9aa6e945e1a2e... for the
final drop), so the layouts under sign-off are the present flow's. The
following table gives the time at which each stage's output was written
(UTC), from the start at 07:36:17.

========================================  ==========  ==========
Stage                                     hwc         hwc_dict
========================================  ==========  ==========
Synthesis                                 07:37:08    07:37:13
Floorplan, grid, scan swap                07:37:14    07:37:18
Placement and scan stitching              07:38:26    07:38:35
Clock tree and scan order                 07:39:47    07:40:18
Global and detailed route                 07:41:39    07:47:30
Routed-wire ECO                           07:42:03    07:51:10
Parasitics (open extractor)               07:43:44    07:53:02
Last ECO, hold at both corners            07:44:03    07:54:13
Parasitics                                07:45:38    07:55:58
Last ECO, setup at SS                     07:45:53    07:57:24
Parasitics                                07:47:49    07:59:13
Final database and timing                 07:48:00    07:59:23
GDS                                       07:48:43    07:59:53
Hand-off views                            07:49:17    08:00:28
Flow gate, equivalence, scan shift,       07:49:58    08:01:09
SLVT share, clock report (done)
========================================  ==========  ==========

The flow part took 14 minutes (base) and 25 minutes (final drop, whose
routed-wire and last ECOs take longer with the present flow). Every flow
check passed: floorplan and placement checks (utilization open at 53.0% and
56.0% against 61% and 66%, as listed in ``signoff/pending``), the pin order
check, the flow gate (setup +24.56 and +9.91 ps, hold +11.13 and +9.65 ps),
equivalence of the final netlist (30 s each), the scan shift of all 16
chains, the SLVT share (0.4% and 1.2%) and the clock report (insertion at
SS 360.9 and 364.6 ps, spread 40.0 and 42.8 ps, hold buffers 5,895 and
6,948). The revision comparison passed: die area and 3,350 pins equal in
both revisions.

3. Sign-off
===========

Both sign-offs started at 08:01:10 at four jobs a level.
By 08:13 UTC the following checks had passed at both levels: placement,
structure, grid, design, crossings, equivalence (the sign-off's own, which
notes that it compared the modes with ``scan_en`` at 0 only) and LVS. At
08:13 the machine used 35 GB of its memory, and at 08:31 2.2 GB of swap.
The timing audits of both modes were running at both levels when the
machine was shut down, between 08:35 and 08:50 UTC, which ended the run.

4. Result
=========

No verdict: the run was ended by the machine's shutdown about 35 to 50
minutes into the sign-off, so no report and no ``--record`` rows were
written, and ``runs/signoff.csv`` is unchanged. The flow figures above stand
as a record of the flow on commit 253b215; run 21 repeats the whole run.
