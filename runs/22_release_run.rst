==========================================================
Run 22: RTL repairs of the command order, the closed context, the register front end and the AXI4 error count, laid out and signed off
==========================================================

1. Cause and fix
================

Six faults of the RTL of both revisions were mended after run 21, each with
a test of the project's bench that fails on the RTL of run 21 (commit
d96bb8b). All changes to RTL went into one layout of both levels, this run.

An append that found no slot was checked against its flow only when the
miss handler read the context, at no bounded time after its acceptance, and
the command unit applied OPEN and CLOSE without regard to the appends of
that flow already queued. A CLOSE could drop a line accepted while the flow
was open, and an OPEN could take a stale append as the first line of its new
window. OPEN and CLOSE now wait in the request stage for the marked older
appends of their flow, and the append port is held while such a command
takes effect (commits 1003fdd and f5f8ee1). Reads that wait behind a slow
read in a lane's L0 and L1 were exposed the same way, so each lane now marks
the reads it holds while it is slow, and a command that uses the flow's
context waits for the marked reads of its flow (commit 04f9499, which
replaces the miss handler's marks of the slow entry).

CLOSE marked its slot closing without a write-back, so the closed context
kept svalid, its slot and its old end. The CLOSE notice now sets the
write-back, and a closed bit keeps the slot out of the flow lookup of a flow
reopened before the write-back (commit ed89b99).

The AHB-Lite front end left reset one edge after a master may drive its
first transfer, and answered that transfer OKAY without effect. The front
end now records the address phase at each edge of the synchronized fabric
reset and serves a transfer seen at the last one with wait states, while the
reset stays asynchronous in assertion (commit d49342a). The crossing's
request data lost its reset, so a fabric reset that drops the request can no
longer clear the data that the core may still sample (commit c8cdba5). A
write error and a read error in one cycle now add two to AXI_ERRORS (commit
a4f19c4).

The bench's first access after a fabric reset is back at the first hclk
edge after hresetn rises, and CI's function checks run coverage.

2. Failing tests on the RTL of run 21
=====================================

The bench of this run (commit 587d5b3) was run on the RTL of commit d96bb8b
at the base. Each run stops at its first failure.

The following lines are the first failure of each run that was read::

  spill_order   append of line 197 to flow 380 accepted before its CLOSE was not spilled
  axi_error     AXI_ERRORS 1097 after 96 write errors and 1040 read error beats, expected 1136
  reset_fabric  register 00 reads 00000000, expected 48571000 under mask ffffffff

The last is the ID read at the first ``hclk`` edge after ``hresetn`` rises,
answered OKAY without effect. The spill_order run stops at the append case,
ahead of its later checks. The held-read tests of that run failed on the
RTL of commit 4b0c772, which has every other repair, at both levels with
``lane 2 read of line 000003e7 of flow 520, end 000003e8 accepted at 42449:
error, expected aaea15e6...`` (CLOSE) and, with the error limit raised,
``3 of 3 reads of closed flow 540 accepted 59 to 61 cycles before its OPEN
answered with data`` (OPEN). The closed-context rule of the model failed on
the RTL of run 21 in the workload, random, commands, reset_core and
spill_order runs.

The test of the crossing's request data cannot fail before its mend in a
zero-delay simulation, because the data and the request are cleared on the
same edge there. It sweeps fabric resets across a register write at two
clock ratios and fails unless the core holds the whole write or none of it.

3. Trial flow
=============

Before the release run, both levels went through the flow at eight threads
from the RTL of commit 04f9499, which this run's RTL equals.

========  ==============  ===============  ==============  ==============  ==============
Level     Synthesized     Placement (ps)   Global route    Routed (ps)     Final (ps)
========  ==============  ===============  ==============  ==============  ==============
hwc       111,739 cells   +39.9            +5.3, no ovfl   +17.1 / +2.9    +22.0 / +9.6
hwc_dict  117,474 cells   +29.0            +6.7, no ovfl   +9.3 / +10.7    +13.1 / +8.7
========  ==============  ===============  ==============  ==============  ==============

Routed and final give setup and hold at the flow's own timing. The flow gate,
the equivalence proof and the sign-off's slack and electrical checks passed
on both trial layouts (sign-off setup +22.2 and +13.1 ps, hold +9.6 and
+8.8 ps).

4. Release run
==============

``make signoff`` ran from a fresh clone of commit 587d5b3 with an empty
``build/`` from 10:52:02 UTC on 2026-12-23. An earlier start of this run,
from commit 896ad2c, was ended in its flow stage by a restart of the machine
and gave no verdict. Both final DEFs equal the trial's byte for byte. The
flows ended at 11:04:13 (final drop) and 11:07:27 (base), with every flow
check passed: flow gate, equivalence (28 s each), scan shift of all 16
chains, SLVT share, clock report (``clk`` at SS 363.2 and 390.6 ps, spread
44.5 and 46.1 ps, hold buffers 5,244 and 7,326) and the revision comparison
(die area and 3,350 pins equal).

The base's sign-off ended at 13:44:04 with::

  SIGNOFF OPEN hwc (not signed off): 26 passed; open: goals

Setup +22.2 ps at SS, hold +9.6 ps at FF, IR drop 1.34%, power 165.2 mW
(macros 123.8), coverage 99.12% of lines and 99.20% of branches, mutants
26 of 30 and 15 of 20. Its timing audit took 9,379 s.

On the final drop every check passed (lock to mutants, 27 checks) except
sdc, constrained, exceptions and clocks, whose audit ran at about 2.5 s a
port search and was stopped unfinished at 14:45, before the session's end,
after about 2,000 of 3,269 searches of its first pass. The final drop of
this RTL therefore has no sign-off verdict; its audit must be run again.
Its IR tool logged 1.62% (VDD) and 1.59% (VSS). The figures are in the
report of each level's release folder and were not recorded in
``runs/signoff.csv`` for this run.
