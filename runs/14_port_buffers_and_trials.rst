==========================================================
Run 14: port buffer sizing, sign-off of both levels and placement trials
==========================================================

1. Run
======

The last ECO now sizes port buffers whose output slew at the slow corner lies
within 10 ps of the slow Liberty's max_transition of 320 ps (commit f66fc86);
they stay dont_touch, so repair still neither moves nor removes them. Both
levels were taken again from the routed-wire ECO (the ECO script is an input
of both last-ECO sessions) at 8 threads. The base's last ECO sized nothing
and wrote a ``5_eco_rc.def`` byte for byte equal to that of run 13, so the
base's final layout is that of run 13. The final drop's last ECO sized one
buffer:

::

   eco_rc: slow corner, worst setup 0.31 ps, hold 13.13 ps before
   eco_rc: port buffer output3134 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, slew 325.7 to 239.3 ps
   eco_rc: 1 port buffer sizings
   route: 0 markers left after mending
   worst setup slack        4.52 ps        (final, slow corner alone)
   worst hold slack         2.00 ps        (final, fast corner alone)

The flow gate passed the final drop with only its constraint gaps open, the
final netlist was proven equal to the RTL in 49 s, and all 16 chains shifted
64 bits. The figures of record 13's RC rows (+0.6 and +1.2 ps) were the last
ECO's own reading; the final timing, read one corner a session, gives
+3.15 ps (base) and +4.52 ps (final drop) on the same layouts.

2. Why the port buffer was slow
===============================

The buffer of ``lane_rsp_data[919]`` stood at (3.0, 51.6) um and its pin at
(0.0, 296.3) um, 248 um away. In the final layouts of run 13, of the port
buffers wired straight to their pins, 427 of the base's and 490 of the final
drop's stand more than 50 um from them: append data inputs (212 and 244),
lane 7's response outputs (63 and 88), and AXI4 write addresses, command data
and other lanes' response bits. The global placer pulls a
port buffer along its two nets, and with dont_touch no later repair moves it,
so the wire to the pin is out of repair's reach. The sizing above mends the
slew; the placement trial of section 5 moves the buffers to their pins.

3. Sign-off
===========

The final drop (every check but the timing audit, with ``--record``, two
jobs, beside other runs):

::

   PASS  lock, size, structure, design, grid, placement, crossings
   PASS  lvs          7 of 7 items passed, 1219 s
   PASS  equiv        6 of 6 items passed, 1892 s
   PASS  power        4 of 4 items passed, 3071 s
   PASS  ir           2 of 2 items passed, 3804 s
   PASS  rtl          7 of 7 items passed, 5508 s
   FAIL  electrical   13 of 14 items passed, 5585 s
         fail pending/slew/*: nothing fails under the pending row hwc_dict:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 5596 s
   PASS  slack        42 of 42 items passed, 5602 s
   PASS  corners      11 of 11 items passed, 5602 s
   PASS  macros       15 of 15 items passed, 5699 s
   PASS  coverage     3 of 3 items passed, 6297 s
   PASS  routing      6 of 6 items passed, 6987 s
   PASS  gatesim      24 of 24 items passed, 7231 s

The machine was restarted after the gate-level simulation, which ended the
run: DRC by the deck, mutants, bench, goals and the record had not been
printed, and the run was made again in run 15.
The electrical check failed only on the pending row that the sizing made
stale: the slew is met, and the row was removed. Its equivalence check notes
that one of 78,197 compare points (``u_slot_dir.dict_count_q[3]``) rests on
20,000 random cycles rather than a proof; the project's own equivalence check
of the same final netlist is a full proof.

The base (the testbench's checks and power, on the final layout of run 13,
with ``--record``):

::

   PASS  lock, design
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed

The same restart ended this run before mutants and goals had printed, so it
has no verdict; ``runs/signoff.csv`` kept the base's bench and power figures
that it had written.

4. The timing audit
===================

The audit (sdc, exceptions, constrained, clocks) was started again on the
final base with a patience of 7. At two jobs sign-off ran the functional
mode's audit alone and held the shift mode's until it ended, so the two
modes would have run one after the other. A probe timed the search that the
audit repeats for each port bit (``find_timing_paths -path_delay min_max
-from PORT``) on the routed base with sign-off's SS parasitics, for eight
ports with 2 to 514 paths each:

::

   probe: full timing 187759 ms
   probe: axi_rvalid 514 paths 3887 ms
   probe: cmd_valid 262 paths 4047 ms
   probe: lane_rd_flow[3] 6 paths 3158 ms
   probe: ahb_haddr[2] 2 paths 2890 ms

A search takes 2.6 to 5.5 s whatever its fan-out. The same probe with the
core period at 2500/3 ps, which gives the two clocks a common period and
removes the timer's STA-1010 warnings, was no faster. With 3,311 port bits
searched before and after the exceptions, one mode needs about 5 hours 20
minutes, as run 13's rate (2.8 s a search) also gives; with both modes side
by side at four jobs, a whole audit needs about 5 hours 40 minutes. Both
audits were stopped after 40 minutes, since they could not end before the
runs of this session land. The four checks stay pending with reasons that
start with ``tool:``; on the placed layout the audit passes in CI's early
run.

5. Placement trials
===================

Two steps of the placement were tried in a separate build, and are committed
as switches that are off in the flow (commit fc9f6e9, ``PLACE_SETUP_REPAIR``
and ``PORT_BUFFERS_AT_PINS`` in the flow's make include): setup repair at
placement, after legal placement, and the port buffers moved from their
global placement to the point of the core nearest their pins before
electrical repair, together with any single buffers between pin and port
buffer. Trial 1 had the repair alone, trial 2 both steps. A rerun of trial 2
from the committed switches gave the same placement (same ``3_place.odb``
content, so the later stages were not run again).

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
WNS at placement, flow (run 13)     -56.9 ps        -126.4 ps
WNS at placement, trial 1           +27.8 ps        +29.0 ps
WNS at placement, trial 2           +26.2 ps        +31.5 ps
Routed WNS, trial 1                 -142.4 ps       -31.7 ps
Routed WNS, trial 2                 -43.3 ps        -26.9 ps
After the routed-wire ECO, trial 2  +6.05 ps        +0.62 ps
Final setup, trial 1                -10.45 ps       +2.27 ps
Final setup, trial 2                -0.49 ps        +6.28 ps
Final hold, trial 2                 +3.29 ps        +7.68 ps
Hold buffers at the tree, trial 2   313, 5,056,     405, 2,812,
(macro, scan, data)                 2,939           2,448
Hold buffers at the tree, run 13    527, 10,275,    372, 7,419,
                                    5,746           4,039
Cell area, final, trial 2           21,283 um2      22,508 um2
Cell area, final, committed flow     21,618 um2      22,542 um2
==================================  ==============  ==============

The repair at placement alone met the placement goal of -42 ps, but the
base then lost 142 ps at routing, on two lane 6 and 7 response outputs
behind port buffers far from their pins (``lane_rsp_data[815]`` and
``[915]``), which no later repair may move. With the port buffers at their
pins (3,233 of 3,240 found from their pins in the base, the farthest moved
by 242 um; of the 3,093 port buffers wired straight to their pins in the
final base, none stands more than 42 um from its pin, against 248 um in run
13),
the final drop ends with more margin than in run 13, the hold buffers of the
tree fall by about 40%, and the base misses setup by 0.49 ps on one path:

::

   axi_rvalid (input, 420 ps budget) -> input311 -> rebuffer31183 (42 loads)
     -> AO32x1 -> four hold buffers -> u_spill_fill.r_data_q[15] (D)
   slack -0.24 to -0.49 ps

The last setup repair took back every step on it (RSZ-9933: 48% of the cell
area free, the steps gained less than they cost), also in a probe at a
higher price of period (50 instead of 20) that is not part of the flow. The
path lies between the input's setup budget and the hold buffers that its
zero minimum delay needs at FF. The trials stay off until that path closes;
then the flow with both steps needs the whole sign-off of both levels again.

6. Unchecked
============

The routed timing audit of both levels (section 4). The base's sign-off
figures of this record come from two runs on one layout: the layout checks
of run 13 and the testbench's checks of this run.
