==========================================================
Run 23: sign-off of the final drop on the layouts of run 22
==========================================================

1. Run
======

Run 22 left the final drop of the repaired RTL without a verdict, because
its timing audit was stopped unfinished. This run rebuilt the final drop
from a fresh clone of commit e0f0611 with an empty ``build/``, on a new
machine with 15 cores, 47 GB of memory and 32 GB of swap, and ran its whole
sign-off at four jobs with ``--record``. Commit e0f0611 differs from run
22's commit 587d5b3 in documents only. The base's layout was rebuilt in the
same clone, and its power, IR drop and slack checks were run on it again, so
that the integration notes can give each rail and the worst hold path.

The flow ran from 15:53:49 to 16:10:07 UTC on 2026-12-23. Both final DEFs
equal those of run 22 byte for byte (SHA-256 3c827d10c6d8791c... for the
final drop, 9d735cfe5306801e... for the base). Every flow check of the final
drop passed: flow gate (setup +13.08 ps, hold +8.74 ps), equivalence (41 s),
scan shift of all 16 chains (15 chains of 1,615 or 1,616 flops on
``clk`` and one of 168 on ``hclk``), SLVT share (0.7%) and the clock
report. Utilization stays open at 55.7%, as listed in ``signoff/pending``.

2. Sign-off of the final drop
=============================

The sign-off began at 16:10:07. The following table gives each check's
result and the time at which it ended, in seconds from the sign-off's start,
as the log gives them.

==========  ========  ==========
Check       hwc_dict  ended (s)
==========  ========  ==========
lock        2/2                0
size        2/2               55
placement   4/4               65
grid        7/7               94
structure   7/7               94
design      14/14            150
crossings   5/5              246
equiv       6/6              767
lvs         7/7              822
electrical  13/13          1,823
parasitics  3/3            1,824
slack       42/42          1,829
corners     11/11          1,829
power       4/4            2,175
rtl         6/6            2,243
coverage    3/3            2,473
bench       16/16          2,598
macros      15/15          2,762
ir          2/2            2,834
gatesim     24/24          3,960
routing     6/6            4,095
drc         3/3            5,604
mutants     2/2            6,469
==========  ========  ==========

The IR tool logged 1.62% on ``VDD`` (10.2 mV) and 1.59% on ``VSS``
(10.0 mV), and the worst hold at FF is +8.8 ps, on a scan hop between two
staging entries of a tail bank. The mutants check caught 27 of 30 and 18 of
20, with survivors 1, 16, 25, 103 and 106, as in run 22. The audit checks
(sdc, constrained, exceptions, clocks) had not ended when this record was
committed, so the run has no verdict, and its report with the figures
(power, wire capacitance, setup slack) was not yet written.

3. Timing audit time
====================

The audit searches the paths from each of 3,269 ports, once with the path
exceptions held back and once with them applied, in each mode. Both modes
ran at once, on one thread each, from about 16:48. A search from an input
took 4 to 5 s, against about 0.85 s in run 21 on another machine, while a
search to an output took about 0.2 s. The first pass, 1,785 inputs and
1,484 outputs, ended at about 18:50 in both modes. The second pass had
reached 1,482 (functional) and 1,692 (shift) of the 3,269 ports at 20:26,
at about 5.1 and 3.8 s a search from an input over the ten minutes before.
The functional mode was forecast to end after 21:30, too late for its
results to be written up in this working period, and the run was stopped
when these results landed. The machine ran only the audit then, with the
load at about two, so the cost is the timer's own search, which
visits the whole design for each start point (run 16).

4. Base, checks run again
=========================

On the rebuilt base, the power and IR drop checks (1,010 and 1,212 s) and the
slack check (1,492 s) passed with the figures of run 22, as the following
lines of the reports give them::

  total        165.2 mW on the run test=workload, mode func, corner SS
  drop/VDD     1.1867 % (at most 3), 7.48 mV at _151410_ (106.65, 6.21)
  drop/VSS     1.3427 % (at most 3), 8.46 mV at u_dedupe.g_macro[1].u_sram.u_macro (146.766, 149.52)
  setup/func/SS  0.022245 ns, u_cmd.sa_dd_use$_SDFFE_PP0P_/QN to u_dedupe.g_macro[0].u_sram.u_macro/addr_in[0]
  hold/func/FF   0.009619 ns, u_spill_fill.w_data_q[51]$_DFFE_PP_/QN to u_spill_fill.w_skid_data[32]$_DFFE_PP_/SI

The base's verdict remains that of run 22 (SIGNOFF OPEN on the die area
goal alone).

5. Bench checks for two mutant survivors
========================================

Two checks were added to the bench after the release clone was taken
(commits e07bcfe and 7b92a60), for the survivors 91 and 28 of run 22 on the
base. The function checks (lock, design, bench, mutants, coverage) were run
on both levels at commit 42afd92, which holds them, beside the audit.

==========================  ======================  ======================
Check                       hwc                     hwc_dict
==========================  ======================  ======================
Bench                       16 of 16                16 of 16
Mutants, all                26 of 30                27 of 30
Mutants, control            16 of 20                18 of 20
Lines, branches             99.12%, 99.20%          99.13%, 99.21%
==========================  ======================  ======================

Survivor 91 (the command unit's append gate, ``s0_advance`` inverted in the
hold term of ``gate_wait``) is now caught at the base: spill_order fails with
``spill of line 00da0046e0 that has no accepted append``, an append that
the gate let through while a CLOSE still waited for reads held behind a slow
read. Survivor 28 (lane 7's ``rq_own`` forced high) still survives at the
base. There a dictionary request never has an L1 hit, since the directory's
hit for a dictionary read needs shared slots, so forcing ``rq_own`` changes
no output of the base. This rests on reading the RTL and on a simulation
assertion over the twelve runs and three more random seeds, not on a
proof; the sign-off's own proof did not decide it. The new check in
append_read fails at the final drop on an emulation of the mutant in a copy
of the RTL, not on the sign-off's own mutant, which is drawn at the base.

6. Not done or unchecked
========================

- The final drop's timing audit did not end, so the final drop of the
  repaired RTL has no sign-off verdict, and its power and wire capacitance
  were not read.
- The base's timing audit was not run again; its result is that of run 22.
- Survivor 28 is shown to change no output of the base by reading and by
  simulation, not by a proof.
