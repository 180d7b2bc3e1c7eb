===================================================================
Run 26: the lanes' wait for older commands, laid out on both levels
===================================================================

1. Cause and fix
================

A read of a flow waits in L1 while a command of its flow accepted before it
is in flight. The wait register was loaded every cycle from the compare
register, which holds L1's own request again only from the second cycle
after the request enters L1; in the first cycle it holds the next request,
or none. A read that entered L1 with no request behind it therefore lost its
wait one cycle after it was set and was served before the command. The
bench's check of reads behind an OPEN that waits behind another OPEN found
it on both levels at commit c807098::

  lane 1 read of line 000005db of flow 3400, end 000007d0 accepted at 48196: error, expected d61f6cecef54a8f77e53f2cd146f3d87

(base; the final drop failed the same way at cycle 50106). Commit 2f31031
loads the wait register like the slot directory's L1 results: from the
compare when L1 takes a request or the compare holds L1's own request again,
and kept in the cycles between. The documents are unchanged, since they
state the outcome, which the fix restores.

2. Layout
=========

Both levels from synthesis at commit 2f31031, at eight threads each
(`make -j2 release-flow-hwc release-flow-hwc_dict`, 16:29 to 17:58 UTC).
The following table gives the flow's figures.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Synthesized cells                   112,803         119,322
Starting utilization                54.0%           56.5%
Placement worst slack (flow)        +43.5 ps        +19.5 ps
Global route overflow               none            none
Router markers after routing        0               87
Router markers, final (flow gate)   0               61
Final setup, hold (flow gate)       +11.1, +10.0    +11.3, +10.1
Clock insertion at SS, spread       393.7, 38.4 ps  361.7, 36.9 ps
Hold buffers                        5,780           5,564
SLVT share                          0.4%            0.9%
Equivalence, final netlist to RTL   52 s            57 s
Scan chains shift                   16 of 16        16 of 16
==================================  ==============  ==============

The floorplan check, the pin order check, the hand-off views, the revision
comparison (die area and 3,350 pins equal) and the flow gate of the base
passed. The layout picture of the README is this run's base.

The final drop's route left 87 router markers, the ECOs' mending 75 and then
64, and the flow gate counts 61 on the final database. All lie in the lane
band between the west pins and the first tail column (x 0 to 22 um, y 120
to 150 um, where the pins of lanes 2 and 3 meet), on M3 to M7, and most
touch the lanes' pin nets (``lane_ap_data``, ``lane_rsp_data``). Run 25 had
none there on the RTL before this fix; the first layout of the command order
mend had 1,772 in the same place. Three tries did not remove them:

- the mending of the route and ECO stages (above);
- detailed routing again on the final ECO's database, with wires let off the
  tracks, which left 64 (a trial outside the flow, not committed);
- a cut of 30% of the global router's capacity on M3 to M7 over x 0 to 22
  um, y 110 to 160 um, so that passing wires would take the layers over the
  tail column: the global route then overflowed on both levels at the first
  tail column's edge, where about 2,600 nets cross 2,760 tracks, so the
  change was taken back.

The band is at its routing capacity there. The miss is listed in
``signoff/pending`` (``flow-drc-hwc_dict``), so the flow gate reports it as
open; a wider lane band or fewer wires along it would need a new floorplan
or RTL change, which this run did not make.

3. Bench
========

The checks of run 25 and three changes run within the ``commands`` run:

- the reads behind a waiting OPEN run in rounds of one flow each, since the
  command unit takes only one command behind a waiting one (commit c807098;
  the first form failed on its own guard);
- the OPEN and ATTACH streams beside held reads may take 2.10 cycles a
  command, the two cycles of specification section 9.3 and the stream's
  start; at 2.0 they failed at 2.031 on both levels (commit c4c1880);
- the second flow of those rounds is a closed flow with the complement tag,
  chosen from the model, since the flow taken before was already open
  (commit 6c5222c), and a third round reads a flow's newest lines behind its
  waiting CLOSE (commit cb6d7e6), for a stuck tag bit in lane 4's compare
  with the decision register, which survived both levels' mutants at commits
  c4c1880 and 6c5222c.

On an emulation of a stuck tag bit in every compare of lane 4 (a copy of
the RTL, not committed) the second round fails::

  lane 4 read of line 000005d8 of flow 4093, end 000007d0 accepted at 49209: error

The sign-off's mutant sets the bit only in the compare with the decision
register, which that round does not reach; the third round is made for it.

The sign-off's function checks at commit cb6d7e6 (`make signoff-function`,
six jobs a level) passed lock, design, the twelve bench runs and coverage on
both levels, and the mutants on the final drop (26 of 30 caught; control
passed). On the base 25 of 30 were caught (83.3%, bar 85%): survivor 11
still survives the third round, and whether the one compare it changes can
change an output was not decided. The miss is listed in ``signoff/pending``
(``hwc:mutants:all``). The command rates while every lane keeps six
300-cycle refetches in flight were 1.00 (OPEN), 1.06 (ATTACH over four
dictionaries), 1.00 (one dictionary), 1.02 (CLOSE) and 1.00 (OPEN with an
ATTACH of a refetching flow) cycles a command, and 1.00 for CLOSE and OPEN
while the lanes append, on both levels.

4. Not done or unchecked
========================

- The whole sign-off of this run's layouts was not run (about five hours a
  level on this machine), so neither level of the present RTL has a
  verdict.
- The final drop keeps 61 router markers (section 2), and the base misses
  the mutant bar by one mutant (section 3); both are listed pending.
- The base's clock insertion at SS is 393.7 ps, over the aim of about
  350 ps (328.3 ps in run 25); the cause was not read.
- The checks were not run at 24 or 32 slots, and the new checks were not
  run on the RTL before the command order mend.
