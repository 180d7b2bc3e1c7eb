# hwc: history window spill and fill controller

`hwc` is the per-engine history window controller of a compression
accelerator. It keeps the newest lines of up to 16 hot flows in a 32 KB tail
cache of eight SRAM banks, serves eight match lanes at one 16-byte line per
lane per cycle, writes every appended line through to DRAM and reads older
history back over a 256-bit AXI4 master. It holds 4,096 flow contexts and a
1,024-entry dedupe table of preloaded dictionaries, takes one command a cycle
and has an AHB-Lite register slave on its own clock. The kit is ASAP7 and the
core clock runs at 1.2 GHz. Two revisions come from one RTL tree: the base
(level `hwc`) and the final drop with shared dictionary slots (level
`hwc_dict`, define `HWC_DICT_SHARING`), in one outline with the same pins and
power grid.

![Routed base revision: lane band on the west, three column pairs of tail, context and dedupe macros, staging column on the east](doc/layout.png)

*The routed base revision of run 27 (commit fee2d48), with its macros and
clock nets, drawn by `make final-picture`.*

**Release 1.1 with the command order mend and its repairs, not signed
off.** Run 27 laid out both revisions from synthesis at commit fee2d48, with
three repairs of the command order mend: an append queued behind other
appends is no longer lost at its flow's CLOSE, commands wait only for reads
that a CLOSE or DETACH of their own flow or dedupe entry left, and the
lanes compare the flows of commands in flight whole, not by a six-bit tag.
The bench checks written from those three failures are in this release
(commits b589b6a and 4bd8b8e) and pass on both levels at 16 slots; at 24
and 32 slots of the final drop one of them fails (see Open). Run 28 is the whole
sign-off of run 27's layouts with the RTL and bench of commit d5f9cf4:
the base ended SIGNOFF OPEN on the die area goal alone, with every
function, layout and timing check passing (setup +27.6 ps at SS, hold
+9.6 ps at FF). The final drop's whole sign-off had passed every function
check, equivalence, the slack, power and IR checks and the mutants when
this release was made, but its timing audit had not ended after more than
five hours of the run, so it has no verdict; its LVS, routing and DRC checks fail on the
router markers below. The final drop's route keeps
63 router markers at the west pins of lanes 2 and 3, listed in
`signoff/pending` as the flow gate's `flow-drc-hwc_dict` and the sign-off's
`hwc_dict:routing`, `hwc_dict:lvs:shorts` and `hwc_dict:drc`. Run 29 tried
pin files that spread the lane pins: an even spread routes the final drop
without a marker, but the base then overflows in global routing, so the
committed pin file is unchanged (see Open).

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Run |
|---|---|---|---|---|
| Core clock, setup at SS, FF and TT with OCV | 833 ps, met | +27.6 ps (42 of 42 slack items passed) | +8.1 ps (42 of 42) | whole sign-off, run 28 (final drop: its timing reports, the run not ended) |
| Hold at SS and FF, 8 ps uncertainty, with 5 ps kept for the top | met | +9.6 ps | +9.4 ps | same |
| Setup and hold at the flow's final timing | met | +26.8 ps, +9.6 ps | +10.7 ps, +9.4 ps | run 27, flow gate |
| Placement WNS at SS, scan flops, 5% OCV, 25 ps uncertainty | better than -42 ps | +33.3 ps | +26.1 ps | run 27, flow |
| Global route | no overflow | none | none | run 27, flow |
| Router DRC markers | none | 0 (flow gate); sign-off routing passed, 6 of 6 | 63 (flow gate); sign-off routing open, 4 of 14 items passed; missed, listed pending | run 27; run 28 |
| Electrical limits (Liberty slew 320 ps) | met | passed, 13 of 13 | passed, 13 of 13 | whole sign-off, run 28 |
| LVS, IR drop | clean, at most 3% a rail | passed, passed (1.37%, VDD) | LVS open on 25 shorts at the west pins of lanes 2 and 3 (listed pending); IR drop passed (1.47%, VDD) | same |
| DRC by the sign-off deck | clean | passed, 3 of 3 | failed, 3 of 5: 10 M5.S.2 and 1 V5.S.1-2-3 markers at the west pins of lanes 2 and 3 (listed pending) | same |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | bench in the whole sign-off, run 28 (commit d5f9cf4) |
| Reads a cycle, eight lanes beside 400 OPENs and 400 CLOSEs of random closed flows | 8 | 8.0 (1.0 command a cycle) | 8.0 (1.0) | same |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | same |
| Commands a cycle, all on one dictionary | 1 | 1.0 | 1.0 | same |
| Cycles a command while every lane keeps six 300-cycle refetches in flight: OPEN, ATTACH over four and one dictionary, CLOSE, OPEN with an ATTACH of a refetching flow | 1, plus at most three cycles for each refetch met (bench limit) | 1.00, 1.06, 1.00, 1.02, 1.00 | same | same |
| Cycles a command after a CLOSE or DETACH that leaves reads waiting for DRAM: OPENs, OPENs with one of another flow of the same tag, ATTACHes, DICT_LOADs | 1 (bench limit 1.05) | 1.04, 1.03, 1.04, 1.03 | same | same |
| Cycles a command, CLOSE and OPEN, while the lanes append a line a cycle | 1 (bench limit 1.05) | 1.00 | 1.00 | same |
| Hit latency | at most 6 cycles | 6 | 6 | same |
| Bench runs | all pass | 12 of 12 | 12 of 12 | same |
| Mutants caught, all and control | 85% and 70% | 86.7% (26 of 30); control 85% | passed, 2 of 2 (run 27's function check: 27 of 30) | same |
| Line and branch coverage | 90% | passed | passed | same |
| Gate-level simulation, synthesized and final netlists | bench passes | passed, 24 of 24 | passed, 24 of 24 | same |
| Equivalence, final netlist to RTL | proven | passed, 6 of 6; project check in 52 s | passed, 6 of 6; project check in 66 s | whole sign-off, run 28; run 27 |
| Clock and reset crossings | listed, with their structure | passed, 5 of 5 | passed, 5 of 5 | whole sign-off, run 28 |
| Synthesized cells | as synthesized, under the locked ceiling | 113,505 | 121,280 | run 27, 16 slots |
| Power on the workload | recorded | 164.7 mW (macros 123.6, an estimate) | power check passed, 4 of 4; the figure was not read, since the run was stopped before its report | whole sign-off, run 28 |
| Starting utilization | 61% and 66% | 54.3% | 57.1% | run 27, floorplan check |
| Die area, side ratio 1.6 | at most 62,800 um2, one outline | 207.0 x 328.6 um, 68,030 um2 | same | run 16; run 17 for the 66% outline |
| Pins and die area equal in both revisions | equal | equal (3,350 pins) | equal | revision comparison of the final DEFs, run 27 |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | floorplan check, run 27 |
| Scan chains shift | 16 chains | 16 of 16 | 16 of 16 | scan shift on the final netlists, run 27 |
| Clock insertion at SS, spread | recorded (aim about 350 ps) | 341.3 ps, 42.5 ps | 350.9 ps, 57.4 ps | clock report, run 27 |
| Hold buffers, final layout | recorded (aim half of run 15's) | 6,243 (15,799 in run 15) | 4,594 (12,903) | clock report, run 27 |
| SLVT share | at most 25% | 0.5% | 0.9% | run 27, final netlists |
| Timing audit (clocks, constraints, exceptions) | pass | passed (sdc 23, constrained 19, exceptions 3, clocks 16), ended at 14,055 s | not ended after five hours; the release stopped it | same |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table; every
  serious finding of the review has a cover that passes, apart from R8
  (starting utilization), which is missed. The six cases of the second
  review (S1 to S6) are rules of the specification with covers that pass.
  The specification gives the design's size as synthesized and the spill
  write pattern that the memory side must accept, and the review table
  lists the masked 16-byte spill writes (R18, no change in this release).
- RTL of both revisions at full size with all 24 macros, one module a file,
  with two rounds of register stages on the long and deep paths, and without
  the unused lane registers, lane ports and directory inputs (commit
  1f7027c, equivalent to the previous netlists).
- Self-checking testbench and reference model, twelve runs, all passing on
  both levels, with internal checks for six mutant survivors that the
  project's own bench binds into the RTL bench, each seen to fire on its
  mutant.
- Constraints of both modes, with `scan_en` held by case analysis in each;
  the layout sessions read it free under a false path, so that its tree is
  buffered.
- Synthesis, floorplan, power grid, scan insertion (16 chains, regrouped by
  clock leaf after the tree), placement, clock trees of LVT buffers,
  routing, an ECO on the routed wires and a last ECO on the open extractor's
  parasitics with a hold margin of 7 ps, final database and GDS for both
  levels, with the pins of both revisions from one committed pin file.
- Hold buffers of the final layouts: 5,244 (base) and 7,326 (final drop),
  against 15,799 and 12,903 in run 15; clock insertion at SS 363 and 391 ps,
  against 515 and 436 ps (run 22).
- The flow gate judges the constraint gaps from the sign-off configuration's
  list of unread inputs and the constraints' asynchronous bounds, so the
  reset inputs and the 42 unread input bits no longer stand as gaps.
- Hand-off: `make handoff` gathers the routed database, DEF, GDS, LEF,
  Liberty at SS and FF (each corner in a session of its own, without the
  clock ports' driving cell), the netlists with and without physical cells,
  SPEF and SDC in `build/handoff/<level>/`; `make pin-order` writes the pin
  order of the west, east and north edges, which CI checks against both
  levels' final DEFs.
- Detailed routing no longer loses setup on the context table's long read
  nets in the base: the detailed router had drawn one of them 188 of 264 um
  on M2 and M3, where its guides were on M5 and M7 (run 19); macro nets of
  100 um or more are now held to M4-M7, and the base's detailed route gains
  9 ps on its global route where it lost 125 ps. The last ECO aims at 10 ps
  of setup, which takes the final drop's final setup from +2.9 to +9.9 ps.
- The protocol models run in CI with a fault case (a DRAM read let past
  earlier spills must fail), and their results name their run.
- CI takes both levels to GDS and runs the pin order check, the floorplan
  check, the early sign-off, the flow gate, equivalence of the final
  netlist, the scan shift, the SLVT share, the clock report and the revision
  comparison on them, and the four-state check of control outputs after
  reset on the RTL, each with its fault case where it has one.
- The command order mend (runs 25 and 26, commits 9ccd85a, e679e41,
  0962530 and 2f31031): every lane request is served as its flow stood at
  its acceptance, and a request accepted two or more edges after a command
  of its flow as after it, without holding the command port. Commands carry
  numbers, reads and appends carry the number of the next command at
  acceptance, a request waits for an older command of its flow and takes
  the state found by the first younger one, and CLOSE, ATTACH and DETACH
  reach the slot directory in the cycle after their decision. A read keeps
  its wait in L1 in every cycle until the older command has left the
  decision register (commit 2f31031; before it, a read with no request
  behind it lost its wait after one cycle). The bench's `commands` run now
  also runs the issue's order checks (appends after an OPEN behind a slow
  ATTACH, reads after an OPEN behind an older append, after a reopen, after
  a DETACH behind a refetch) and the command rate beside refetches and
  appends, which fail on the RTL before the mend (commit 2db8e8a). Further
  checks, not run on that RTL, read behind an OPEN or CLOSE that waits
  behind another OPEN (which found the lost wait at commit c807098), and
  check on every lane that an OPEN or ATTACH of another flow is not held
  by reads that a CLOSE or DETACH left. Section 6 of the interface states
  the bound: only a request accepted at the edge of the command or the next
  edge may take either outcome.
- Repairs of the command order mend (run 27, commits e1dc284 and 48158c4):
  an append queued behind other appends is written before its flow's CLOSE
  releases the slot (the append unit's place of an entry behind the read
  pointer wrapped at three bits, not at the queue's depth); an OPEN, ATTACH,
  DICT_LOAD or DICT_DROP waits only for reads that a CLOSE or DETACH of its
  own flow or dedupe entry left, so commands of other flows keep one a
  cycle; and the lanes compare the flows of commands in flight whole, so a
  read no longer waits for a command of another flow. The
  twelve bench runs, coverage and the final drop's mutants pass on the
  repaired RTL at both levels with the bench of commit cb6d7e6.
- Bench checks for the three failures repaired in run 27 (commits b589b6a
  and 4bd8b8e), in the `commands` run: an append queued behind others at
  its flow's CLOSE, for each count of earlier appends modulo four; the
  command rate after a CLOSE or DETACH that leaves reads waiting for DRAM
  (OPENs, OPENs with one of another flow of the same tag, ATTACHes,
  DICT_LOADs: 1.04, 1.03, 1.04 and 1.03 cycles a command against the bench
  limit of 1.05); and eight lanes' reads beside 400 OPENs and 400 CLOSEs of
  random flows (8.0 reads and 1.0 command a cycle). The OPEN and ATTACH
  streams beside left reads are held to the same 1.05 cycles a command as
  every other stream, in place of the former 2.10. On the RTL before the
  repairs these checks failed as the reported failures describe, at 16
  slots on both levels and at 24 and 32 slots of the final drop (the
  append dropped at two and three earlier appends modulo four; 1.97, 6.48,
  1.99 and 7.11 cycles a command; the reads 575 to 606 cycles against a
  limit of 406). On the repaired RTL they pass on both levels at 16 slots
  (sign-off bench check with `--only`, commit 4bd8b8e, and run 28).
- RTL repairs of both revisions (run 22), each with a bench test that fails
  on the RTL of run 21: the command order (since replaced by the mend of
  run 25); CLOSE writes the slot's end back
  into the closed context; the first AHB-Lite transfer at the first `hclk`
  edge after `hresetn` rises is served; a fabric reset no longer clears the
  register crossing's request data; a write error and a read error of one
  cycle both count in AXI_ERRORS.
- CI's function checks run coverage on both levels, and the bench's first
  access after a fabric reset is at the first `hclk` edge after `hresetn`
  rises, in all three places.
- The final drop's timing audit on the repaired RTL (run 24): sdc,
  constrained, exceptions and clocks passed on the routed layout, so their
  four 'tool:' rows left `signoff/pending`. The whole sign-off took 5 hours
  7 minutes on this machine, of which the audit's second pass took about
  2 hours 40 minutes.
- Bench checks for two mutant survivors of run 22 (commits e07bcfe and
  7b92a60): appends presented while a CLOSE waits, first for queued appends
  of its flow and then for reads held behind a slow read, are held until
  the CLOSE has taken effect and dropped, which now catches survivor 91 (the
  command unit's append gate); and an append is written within
  `CTRL.WRITE_AGE` + 16 cycles while a dictionary read of the row it
  replaces waits in L1 behind a refetch, on every lane.
- Held dictionary reads across ATTACH and DETACH (commits 0d35cea and
  19c1d76): dictionary reads held behind a slow read while an ATTACH of
  their flow is presented return errors, and across a DETACH return the
  dictionary's lines, at 60, 200 and 400 cycles; each check fails on an
  inverted expectation, on a command presented before the reads, and on a
  copy of the RTL that lets ATTACH and DETACH past the held reads. The
  check that the held reads met the command now also requires them to be
  accepted before it.
- The bench runs at other slot counts with `make bench LEVEL=L
  NUM_SLOTS=N` (commit 8da3104). At 24 and 32 slots, append_read and
  spill_order failed on flows that the directed tests numbered from fixed
  bases and that an earlier step had left open, which the tests now avoid
  (commits 5fc50f8 and 6886622). With that change the base passed all
  twelve runs at 24 and 32 slots and the final drop at 32, in runs made
  before commit 6886622 and not repeated on it. At 24 slots in the
  final drop, axi_error's pool, moved by the new numbering to flows 866 to
  889, met the bench model's listed gap for a read of line `end - 2^18`
  while an append waits, so the pool stays at flow 820 as before, and all
  twelve runs then passed (commit 6886622). The held dictionary read checks
  were not run at 24 or 32 slots.
- The interface and the specification settle the fourteen points where a
  reader could not tell the outcome (code order of a rejected command, what
  sets IRQ_STATUS.CMD, what FILLS, REFETCHES, HITS and AXI_ERR_ADDR count,
  writes to RO registers and unlisted bits, withdrawn requests, unused
  command bits, window writes to live entries, and a read of the oldest
  line while an append waits), and the row on a register access in flight
  when `rst_n` asserts is corrected.

Open:

- Sign-off: the base's whole sign-off (run 28) is SIGNOFF OPEN on the die
  area goal alone. The final drop's whole sign-off of the same commit was
  still in its timing audit (clocks, sdc, constrained, exceptions) more
  than five hours into the run when this release was made, and the release stopped it, so the
  final drop has no whole verdict; of its checks that ended, LVS (25
  shorts), routing (4 of 14 items) and DRC (10 M5.S.2 and 1 V5.S.1-2-3
  markers) fail on the router markers at the west pins of lanes 2 and 3,
  which `signoff/pending` lists, and all others passed. The run 24 audit of
  the final drop took about five hours as well.
- Router markers of the final drop: run 27 leaves 63 at the west pins of
  lanes 2 and 3 (x 0.1 to 10.5 um, y 122.3 to 126.4 um, M3 to M7), where
  the placer's pin file packs the pins on every M4 and M6 track, and run 26
  left 61 at the same place. The flow's mending, routing again off the
  tracks, a cut of the global router's capacity there and two free sites
  each side of every port buffer did not remove them. In run 29 a pin file
  with each lane's pins spread evenly over its stretch, four tracks apart
  (`PIN_SPREAD=even make pin-placement`), routed the final drop with no
  marker, but the base's global route then overflowed on 13 gcell edges at
  the first tail column's pin edge (x 21.7 um, y 124 to 208 um), and a
  halfway spread left 22 markers on the final drop and 17 overflowing edges
  on the base; confining each lane's append data to the middle of its
  stretch gave 443 markers. So the committed pin file is unchanged. A fix
  for both levels likely needs the even spread together with more room for
  the base's wires at the tail banks' pin edge. Listed in `signoff/pending`
  as `flow-drc-hwc_dict`, `hwc_dict:routing`, `hwc_dict:lvs:shorts` and
  `hwc_dict:drc`.
- Mutant survivors at commit 8d72000: on the base 1, 16, 25 and 29 (26 of
  30), on the final drop 1, 16 and 25 (27 of 30). Survivor 26 (lane 2's
  compare of left dictionary reads held at 1), which survived both levels
  at commit fee2d48, is caught by the check of commit 8d72000, which times
  an OPEN or ATTACH against the left reads of its own flow. Survivor 29 (lane 7's
  `rq_own`) changes no output at the base by reading, since a dictionary
  read never has an L1 hit there, and 1 (a fill generation bit) cannot while
  `fill_slot` is one-hot; 16 (the register crossing's early error) and 25
  (the context table's held request) have survived earlier draws too.
  Control survivors: 102, 105 and 109 on the base, and four on the final
  drop.
- Starting utilization of 54.3% and 57.1% (run 27) against 61% and 66%, and the die
  of 68,030 um2 against the goal of 62,800 um2. Of three arrangements at the
  66% outline (run 17), the best places both levels within the placement
  goal and routes the final drop globally without overflow, but the base
  overflows on eight gcell edges at the first tail column's pin edge.
- The routed `clk` trees spread 42.5 and 57.4 ps at SS (run 27), against
  38.4 and 36.9 ps in run 26; the final drop's rise was not read, and the
  sign-off's clock checks have not been run on it. Clock insertion at SS is
  341.3 and 350.9 ps, within the aim of about 350 ps, and the hold buffers
  (6,243 and 4,594) within theirs. These are the project's clock report of
  run 27.
- In the final drop, holding the long macro nets to M4-M7 makes the global
  route's setup repair be taken back whole ("it cost hold slack"), so its
  detailed route starts at -39.6 ps and the routed-wire ECO mends it (run
  19); the final setup is set by the last ECO's 10 ps aim.
- The bench's model lets a read of line `end - 2^18` or a few lines more
  take its distance from the end before every append of its flow not yet
  spilled, where the interface allows it only for appends not yet
  committed, because the model sees no commit (commit 8fee817). Random
  seeds 3 to 12 passed on both levels with it; axi_error's pool at 24 slots
  was not tried again.
- Remaining waits of the command port, as specification section 9.3 lists
  them: a CLOSE waits for the appends of its flow accepted before it, which
  may wait for a slot whose victim waits for a fill; an OPEN or ATTACH of a
  flow waits while a read of that flow left by its CLOSE or DETACH waits for
  DRAM, and a DICT_LOAD or DICT_DROP while such a dictionary read through
  its entry does and the lanes hold any left read. The command unit lists
  four decisions that left reads; with more, every OPEN and ATTACH spends a
  cycle more and every DICT_LOAD and DICT_DROP waits until no left read
  remains, a case that no test reaches. Commands behind a waiting one wait
  too, and lane requests of their flows are then held. A read left by a
  CLOSE whose slot has not yet written its end back is picked again by the
  miss handler every seven cycles, each time with a context access.
- Bench miss at 24 and 32 slots of the final drop: the twelve runs by hand
  (`make bench LEVEL=hwc_dict NUM_SLOTS=24`, commit d5f9cf4, run 28) pass but for
  `commands`, where the stream of 32 OPENs of other flows beside reads that
  a CLOSE on lane 0 left took 1.094 cycles a command, against the limit of
  1.05 with no refetch met, and the run stops there, so its later checks
  did not run. At 16 slots the same stream passes the limit on every lane
  of both levels. The cause was not read. A
  likely one, from reading only: a read left by a CLOSE whose slot has not
  yet written its end back is picked again by the miss handler every seven
  cycles, each time with a context access that has priority over the
  command (specification section 9.1) and that the bench does not count as
  a refetch. At 32 slots the same stream fails with the same 1.094 cycles a
  command, and the other eleven runs pass. The base was not run at 24 or
  32 slots in this release.
- Tests not made: the crossing's request-data test cannot fail before its
  mend in a zero-delay simulation; only a fabric reset pulse that spans one
  `hclk` edge is tested; the sign-off and CI run the bench at 16 slots only,
  and the runs at 24 and 32 slots are made by hand (`NUM_SLOTS`), take 45
  to 61 s against the design description's 40 s, and may still meet flows
  left open by fixed flow numbers at slot counts not tried; the order
  and rate checks of runs 25 to 27 were run there only as the bench miss
  above says, and not on the RTL before the mend; the held-read tests hold
  no dictionary read of a flow without its own slot at the final drop; the
  random run keeps lane requests 64 cycles away from commands of their
  flow, so only directed checks meet the order rule; the model takes an
  append at an OPEN's edge or the next only as after the OPEN, and does not
  handle a CLOSE and an OPEN of one flow at consecutive edges with an
  append between them.
- Found by reading and not checked: the rule that CLOSE completes when the
  flow's slot is invalid may not hold as written; a slot closed by CLOSE and
  waiting for its write-back can be taken as a victim and count in
  EVICTIONS.
- The protocol models of *hwc protocol models* abstract the command unit
  to CLOSE and OPEN and were not changed for the mend; they do not model
  the command numbers or the decision register.

## RTL freeze

The RTL is frozen at commit 96d314d. A change now needs a reason from a
report, a review finding or a failing test. Two changes have been made
since: the spill and fill unit's read data register loads in every cycle
(commit 59ae96f), because run 14's final timing report put `axi_rvalid`, as
the enable of its 256 bits, on the base's only failing path; and the unused
lane registers `l2_bank_q` to `l4_bank_q`, the lane ports `l2_grant` and
`l4_bank`, the directory inputs `l2_grant`, `wq_room_ap`, `wq_room_fl` and
`al_slot` and the tail banks' room outputs were removed (commit 1f7027c).
Synthesis gives byte-identical netlists before and after the second change,
and the previous netlists prove equivalent to the new RTL. Seven repairs
followed, each for a bench test that fails on the RTL before it (run 22):
the command order against older appends (commits 1003fdd and f5f8ee1) and
against reads held in the lanes (04f9499), the closed context's write-back
(ed89b99), the first AHB-Lite transfer after a fabric reset (d49342a), the
crossing's request data (c8cdba5, whose test cannot fail in a zero-delay
simulation) and the AXI4 error count (a4f19c4). The command order mend
(runs 25 and 26) and its three repairs (run 27: the append queue's place
of an entry, e1dc284, and the command waits and the lanes' flow compare,
48158c4) came from reported failures, each with a bench test. The outline is a
die of 207.04 x 328.59 um (68,030 um2) with a core of 202.72 x 324.27 um,
the same for both revisions. Starting utilization, measured by the
floorplan check, is 54.3% for the base and 57.1% for the final drop
(run 27).

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, runs the sign-off command's
function checks (lock, design, bench, mutants and coverage) on both levels side by
side, and then takes both levels from synthesis to GDS at eight threads each,
with the pin order check, the floorplan check, the early sign-off on the
placement, the flow gate (unconstrained ends, unmatched constraints, macros,
supplies, unrouted nets, router markers and slack), the equivalence proof of
the final netlist, the scan shift through all 16 chains, the SLVT share, the
clock report and the comparison of the two revisions' final DEFs; the
four-state check of control outputs after reset runs on the RTL with the
function checks, and the two protocol models and their fault case run last.
Each project check also runs on its fault case. A miss of
the project's own checks passes only while `signoff/pending` lists it.

The whole sign-off is the release target `make signoff`. It builds both
levels side by side with their flow checks and hand-off views, compares the
two revisions, and then runs both whole sign-offs side by side at four jobs
each (`RELEASE_JOBS`); run 21 took 2 hours 17 minutes, with both timing
audits of a level at once, and used up to 40.5 GB of memory and 2.6 GB of
swap. At two and three jobs (run 18) the audit's two modes ran one after
the other and a level needed about five hours. On the current machine the
final drop's whole sign-off alone took 5 hours 7 minutes at four jobs (run
24), most of it in the timing audit, while the machine, with bench builds
beside it, used up to 35.6 GB of memory and no swap.
Other targets:

| Target | What it does |
|---|---|
| `make bench LEVEL=hwc` | the testbench on RTL in the simulator, every run |
| `make model` | the two protocol models (also in CI) |
| `make model-fault` | the message model with a DRAM read let past an earlier spill, which must fail |
| `make synth floorplan place cts route eco eco-rc final gds LEVEL=hwc` | synthesis and the layout stages, each saving its database under `build/hwc/` |
| `make handoff LEVEL=hwc` | the hand-off views of a level in `build/handoff/hwc/` |
| `make pin-order LEVEL=hwc` | the pin order document from the base's final DEF |
| `make check-floorplan LEVEL=hwc` | the placed design held to the floorplan and scan targets |
| `make flow-gate equiv scan-sim clock-report LEVEL=hwc` | the project's checks on the final layout |
| `make signoff` | both levels from a clean checkout to GDS, their checks and hand-off, then both whole sign-offs |

`LEVEL` is `hwc` (base) or `hwc_dict` (final drop). `build/` may be a link
to a folder outside the checkout.

The tools are those of the machine image: the sign-off command `signoff`,
which the project needs and does not contain, Verilator, Yosys, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Documents

The following documents describe the design and its state.

| Document | Content |
|---|---|
| [hwc: history window spill and fill controller](doc/spec.rst) | the specification, with the floorplan and the clocking |
| [hwc interface](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [hwc integration notes](doc/integration.rst) | pins, clocks, resets, scan, power, DRAM traffic and views for chip integration |
| [hwc pin order](doc/pin_order.rst) | every signal pin of the west, east and north edges, generated from the final DEF |
| [hwc design review](doc/design_review.rst) | review findings and their covers |
| [hwc runs](runs/runs.rst) | the table of runs, with a record of each |
| [hwc project checks](checks/README.rst) | the project's own checks and their fault cases |
| [hwc protocol models](model/README.rst) | the two protocol models, their sizes and findings |
| [Tools](tools/README.rst) | the tools, their versions and which runs each step |
