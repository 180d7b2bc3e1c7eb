==========================================================
Run 07: first trial of the CI script on a clean checkout
==========================================================

1. Run
======

The CI entry point was run on a fresh clone of commit 8f0577b with an empty
home folder, and its flow part again on commit 5b029e3, with the two levels
side by side at four threads each. The clone had no lock folder beside it,
so the lock check read N/A there. The bench and mutant runs were repeated on
a clone of 8d68d49 and 50c1db7, which hold the register stages of commits
372835f and ccfe75b.

2. Results
==========

The following table gives what each step of the CI gave on the base.

===========================  ====================================================
Step                         Result
===========================  ====================================================
design descriptions, lock    pass
bench, 8f0577b               14 of 16 items; ``reset_core`` and ``reset_fabric``
bench, 8d68d49               15 of 16 items; ``reset_core`` only
mutants                      cannot draw while ``reset_core`` fails
route                        no overflow, 25 router markers, all at stacked macros
floorplan check and fault    pass, and the fault case fails six checks
early sign-off               PARTIAL: placement, exceptions, constrained and sdc pass
flow gate                    setup gaps 44 (not yet listed), drc and slack open
===========================  ====================================================

The routed base gave a WNS of -297.7 ps and a worst hold of +1.34 ps. The
final drop gave the same bench result on 8d68d49. The flow was then run again
on a clean checkout of f0c3e91, whose RTL has the register stages: the base
routed with no global overflow at a WNS of -318.2 ps, a TNS of -515 ns
(against -1,536 ns in run 05), a worst hold of +0.95 ps and 20 router markers,
and its flow gate passed with the listed items open.

3. Diagnosis and fixes
======================

``reset_fabric`` started its first access right after the first ``hclk``
edge after the release, so the address met the front end in its last reset
cycle. The specification has the front end leave reset at the second edge,
so the bench now starts the access at that edge, and the run passes.

``reset_core`` is an RTL fault: a register write about 300 ``clk`` cycles
after a 25-cycle core reset, with no access in flight, is answered with
ERROR. The crossing alone, simulated with the same clocks and sequence, serves
that write, so the cause lies in how the register file answers across the
reset. It is listed in the pending list, together with the mutant draws that
cannot run while it fails.

The flow gate's 44 constraint gaps are the two reset inputs, which carry no
input delay, and 42 input bits that the RTL does not read. They were added to
the pending list.

4. Unchecked
============

The equivalence step did not run in the flow trial, because the flow gate
stopped the base first. Timing is at the slow corner only as the route stage
reports it, not by the sign-off command.
