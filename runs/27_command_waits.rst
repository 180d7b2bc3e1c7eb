=====================================================================
Run 27: the command waits, the lanes' flow compare and the append queue
=====================================================================

1. Causes and fixes
===================

Three faults of both revisions remained after the command order mend of
runs 25 and 26.

An append queued behind other appends was lost at its flow's CLOSE. The
append unit finds the appends of the request stage's flow accepted before
its command, and took an entry's place behind the read pointer as
``CNT_W'(PTR_W'(i) - rd_ptr)``. A size cast evaluates its operand at the
cast's width, so the subtraction ran in three bits, an entry below the read
pointer got a place of four or more and never counted, and the CLOSE went
ahead of the append: the append was dropped and counted in CMD_ERRORS and
the closed context kept the old end. Commit e1dc284 sizes the subtraction to
the pointer before it widens to the count.

The command unit held every OPEN and ATTACH a cycle while any read left by a
CLOSE or DETACH was held, held an OPEN or ATTACH whose six-bit flow tag
matched such a read for the whole DRAM read, and held every DICT_LOAD and
DICT_DROP while any dictionary read was left. Streams of OPENs and ATTACHes
after a CLOSE or DETACH that left reads ran at about two cycles a command,
and one OPEN of another flow with the same tag, or DICT_LOADs behind a
DETACH, stopped the port for 500 to 600 cycles. Commit 48158c4 has the lanes
report the reads that a decision leaves, two cycles after it, and the
command unit list the decision's flow and dedupe entry until no left read
remains. Only an OPEN or ATTACH of a listed flow spends a cycle for the
lanes' exact compare with its flow, and only a DICT_LOAD or DICT_DROP of a
listed entry waits. The list has four places; beyond them every such
command is treated as listed until it empties.

The lanes compared the flows of commands in flight by the same tag, so a
read waited in L1 for commands of any flow with its tag, about one command
in eight of a random stream. Eight lanes reading their own flows beside 400
OPENs of random closed flows ran at 5.5 reads a cycle. The same commit sends
the flows in flight to the lanes whole, 24 more wires along the lane band,
and the lanes compare all twelve bits.

Specification sections 5.4 and 9.3 and interface section 3 state the waits
that remain.

2. Layout
=========

Both levels from synthesis at commit fee2d48, at eight threads each
(`make -j2 release-flow-hwc release-flow-hwc_dict`, from 00:49 UTC; the
base ended at 01:09, the final drop at 01:54). The placement step
leaves two free sites on each side of every port buffer (commit fee2d48),
for the final drop's router markers at the west pins (section 3). The
following table gives the flow's figures.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Synthesized cells                   113,505         121,280
Starting utilization                54.3%           57.1%
Placement worst slack (flow)        +33.3 ps        +26.1 ps
Global route overflow               none            none
Router markers after routing        0               59
Router markers, final (flow gate)   0               63
Final setup, hold (flow gate)       +26.8, +9.6     +10.7, +9.4
Clock insertion at SS, spread       341.3, 42.5 ps  350.9, 57.4 ps
Hold buffers                        6,243           4,594
SLVT share                          0.5%            0.9%
Equivalence, final netlist to RTL   52 s            66 s
Scan chains shift                   16 of 16        16 of 16
==================================  ==============  ==============

The floorplan and placement checks, the pin order check, the hand-off
views, the revision comparison (die area and 3,350 pins equal) and the base's
flow gate passed. The final drop's flow gate passed apart from its router
markers, which it reports as open (section 3). The base's clock insertion
at SS fell from 393.7 ps in run 26 to 341.3 ps, within the aim of about
350 ps. The final drop's register clock spread at SS rose from 36.9 ps in
run 26 to 57.4 ps; its cause was not read. The layout picture of the README
is this run's base; the following picture is the final drop.

.. image:: 27_layout_hwc_dict.png
   :alt: Routed final drop of run 27

3. Router markers of the final drop
===================================

The final drop's detailed route left 59 markers, all at x 0 to 9.2 um and
y 119.5 to 126.9 um, where the west pins of lane 2's appends and lane 3's
responses stand on every M4 and M6 track, on M3, M5 and M7 and mostly
between those pin nets (29 on ``lane_ap_data``, 20 on ``lane_rsp_data``).
Run 26 had 61 at the same place. The base, with the same pins, routes clean.
The area holds about 345 placed cells (33 um2 of 120 um2, 177 of them port
buffers), close to the base's 309, so the crowding is in the wires: after
repair on the global routes the router foresees 143% of what detailed
routing fills with ease near (10.3, 123.1) um.

The padding of the port buffers (section 2) was judged first on run 26's
netlist of the final drop: the global router's forecast of first-pass
violations at the pins of lanes 2 and 3 fell from 641 to 585 and placement
slack rose from +19.5 to +22.8 ps, but in this run the markers stayed (59
after routing, against 87 in run 26). With the three tries of run 26
(mending, routing again off the tracks, a cut of global capacity over the
band), that makes four. The item stays open in ``signoff/pending``, both as
the flow gate's ``flow-drc-hwc_dict`` and, since the sign-off's routing
check counts the same markers (its run on run 26's layout failed 14 of 18
rule items there), as ``hwc_dict:routing``. A fix likely needs the lane
pins at that height spread over more of the west edge, which changes the
pin file of both revisions.

4. Bench
========

The sign-off command's function checks at commit fee2d48 (`make
signoff-function`, four jobs a level), with the bench of commit cb6d7e6,
passed design, the twelve bench runs and coverage on both levels, and the
mutants on the final drop (26 of 30; survivors 1, 16, 25 and 26; control
passed). On the base 25 of 30 were caught (83.3%, bar 85%; survivors 1,
16, 25, 26 and 29). Survivor 26 holds lane 2's ``late_dict_same`` at 1, so
an ATTACH of a flow that a DETACH left reads of waits until no left read of
any flow remains, which no check times. The command rates while every lane
keeps six 300-cycle refetches in flight were 1.00, 1.06, 1.00, 1.02 and
1.00 cycles a command, and 1.00 for CLOSE and OPEN while the lanes append,
on both levels; the OPEN and ATTACH streams beside left reads passed their
limit of 2.10 cycles a command, which prints no figure.

The bench checks written from the three failures (an append queued behind
others at its flow's CLOSE, the command rate after a CLOSE or DETACH that
leaves reads waiting for DRAM, and eight lanes' reads beside a random
command stream), and a check that times an ATTACH against the left reads of
its own flow for survivor 26, were being written when this run was
recorded and are not in it, apart from the last: commit 8d72000 adds
``check_own_left_wait``, four rounds in which an OPEN or ATTACH of a flow
whose own left read is answered after one DRAM read must let the second
command behind it in within 16 cycles of that response, while another
flow's left reads on lane 2 or another lane wait a second DRAM read. On
the repaired RTL the command follows one cycle after the response on both
levels. With lane 2's ``late_dict_same`` or ``late_open_same`` forced to 1
in a scratch bench (not committed) it fails::

  ATTACH of flow 3601 waited for left reads of flow 3600 on lane 2: second command behind it accepted 430 cycles after the flow's own left read on lane 5 was answered (limit 16), 2 after flow 3600's last

The function checks at commit 8d72000 (six and four jobs) passed design,
the twelve bench runs, coverage and mutants on both levels: 26 of 30 on the
base (survivors 1, 16, 25 and 29) and 27 of 30 on the final drop (1, 16
and 25), so the base's mutant miss left ``signoff/pending``.

The sign-off command also ran on this run's layouts with ``--only``, leaving
out the function checks and gate-level simulation. On the base, size,
placement, structure, grid, crossings, macros, equiv, lvs, rtl, electrical,
parasitics, slack (setup +27.6 ps at SS, hold +9.6 ps at FF), corners,
power, ir (1.37%, VDD), routing and drc passed. On the final drop, size,
placement, structure, grid, macros, equiv, crossings, electrical,
parasitics, slack (+8.1 ps, +9.4 ps) and corners passed, and lvs failed on
25 shorts at the west pins of lanes 2 and 3, all touching pin nets of
``lane_ap_data`` or ``lane_rsp_data`` (section 3)::

  fail shorts: 25 shorts: lane_ap_data[264] to lane_ap_data[274], lane_ap_data[265] to lane_rsp_data[388], ...

The timing audit of both levels and the final drop's rtl, power, ir,
routing and drc had not ended when the run was recorded.

5. Not done or unchecked
========================

- The whole sign-off of this run's layouts was not run, so neither level
  has a verdict; the parts named in section 4 ran.
- The bench checks for the three failures are not in this run (section
  4), and the OPEN and ATTACH streams beside left
  reads keep their limit of 2.10 cycles a command.
- The final drop keeps 63 router markers, 25 of them shorts (section 3),
  and are listed pending.
- The final drop's register clock spread at SS rose to 57.4 ps; the cause
  was not read.
- The list of four decisions that left reads is never filled by a test, so
  the case with more such decisions is unchecked.
