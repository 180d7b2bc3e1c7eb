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

*The routed base revision of run 13 after the last ECO, with its macros and
clock nets, drawn by `make final-picture`.*

**Not signed off.** Both levels route to GDS with no router marker, and the
sign-off command's layout checks pass on the base of run 13: LVS, IR drop,
electrical limits (the `scan_en` tree is now buffered), structure, crossings,
equivalence, the grid, the routing check, and its slack check (42 of 42,
setup and hold at SS, FF and TT in both modes, +1.2 ps setup and +3.9 ps
hold) and DRC by the deck (3 of 3). The routed timing audit has not
finished on any layout of this size, and coverage, gate-level simulation and
power were not run on these layouts.
On the final drop, sign-off's timing reports written so far (func at SS, FF
and TT, shift at SS) meet setup (+4.4 ps) and hold (+2.0 ps), LVS and the checks before it pass, and
one port buffer's slew is 5 ps over Liberty's limit (below).
Each figure below names the run that made it and the commit of that run.

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions. Run 13 is commit b4f2a41 for the layouts and
597225a for the testbench.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Run, commit |
|---|---|---|---|---|
| Core clock, setup at SS, FF and TT with OCV | 833 ps, met | sign-off +1.2 ps (42 of 42 slack items passed) | sign-off +4.4 ps (reports of func SS, FF, TT and shift SS) | run 13 |
| Hold at SS and FF, 8 ps uncertainty | met | sign-off +3.9 ps | sign-off +2.0 ps | run 13 |
| Global route | no overflow | none | none | run 13 |
| Router DRC markers | none | 0 (flow) | 0 (flow) | run 13 |
| Electrical limits (Liberty slew 320 ps) | met | passed, 13 of 13 | one pin over: the port buffer of `lane_rsp_data[919]`, 325 ps | sign-off on run 13 |
| LVS, IR drop | clean, at most 3% a rail | passed, passed | LVS passed, IR not finished | sign-off on run 13 |
| DRC by the sign-off deck | clean | passed, 3 of 3 | not finished | sign-off on run 13 |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | sign-off bench on 597225a |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | same |
| Hit latency | at most 6 cycles | 6 | 6 | same |
| Bench runs | all pass | 12 of 12 | 12 of 12 | same |
| Mutants caught, all and control | 85% and 70% | 26 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | same |
| Line and branch coverage | 90% | 99.35% and 99.18% | 99.36% and 99.19% | sign-off coverage check on 500fe67 |
| Equivalence, final netlist to RTL | proven | proven in 47 s | proven in 53 s | run 13, project check |
| Clock and reset crossings | listed, with their structure | passed, 5 of 5 | passed, 5 of 5 | sign-off on run 13 |
| Synthesized cells | about 80,000 and 86,000 | 110,273 | 117,221 | run 13, 16 slots |
| Starting utilization | 61% and 66% | 53.1% | 55.7% | run 13, floorplan check |
| Outline, side ratio 1.6 | one outline | 207.0 x 328.6 um die | same | run 02 |
| Pins and die area equal in both revisions | equal | equal | equal | revision comparison of the final DEFs |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | floorplan check |
| Scan chains shift | 16 chains | 16 of 16 | 16 of 16 | scan shift on the final netlists, run 13 |
| Timing audit (clocks, constraints, exceptions) | pass | not finished after 240 minutes | not run to the end | sign-off on the routed base of run 12 |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table; every
  serious finding of the review has a cover that passes, apart from R8
  (starting utilization), which is missed.
- RTL of both revisions at full size with all 24 macros, one module a file,
  with two rounds of register stages on the long and deep paths. RTL freeze
  is declared at commit 96d314d (below).
- Self-checking testbench and reference model, twelve runs, all passing on
  both levels, with directed sequences for the seven cases of the protocol
  models and checks for every mutant survivor that the ports can show; the
  draw of all mutants catches 26 and 27 of 30 (bar 26).
- Constraints of both modes, with `scan_en` held by case analysis in each;
  the layout sessions read it free under a false path, so that its tree is
  buffered.
- Synthesis, floorplan with a row channel past the first tail column, power
  grid, scan insertion (16 chains), placement, clock trees, routing, an ECO on
  the routed wires and a last ECO on the open extractor's parasitics, final
  database, GDS, LEF abstract and Liberty of both corners for both levels,
  with the pins of both revisions from one committed pin file.
- CI takes both levels to GDS and runs the flow gate, equivalence of the final
  netlist, the scan shift and the revision comparison on them, each with its
  fault case where it has one.
- Sign-off configuration: the fixed AXI4 fields and unread port bits under
  allow, and every clock and reset crossing listed.

Open:

- Sign-off's electrical check on the final drop: the port buffer of
  `lane_rsp_data[919]` drives its pin with 325 ps of slew at SS against
  Liberty's 320 ps. Port buffers are dont_touch since run 10, so the flow's
  repair may not size them; the flow needs to let repair size them and keep
  them in place.
- DRC by the sign-off deck passed on the final base, and has not been run to
  the end on the final drop. `runs/signoff.csv` holds the base's figures from
  that run (`signoff run --record`); the final drop's row is missing.
- The timing audit (sdc, exceptions, constrained, clocks) searches from each
  of the 3,311 port bits one at a time, and had not finished the functional
  mode after 240 minutes at patience 4 on the routed base of run 12. The four
  checks are pending as a limit of the tool (`tool:` in `signoff/pending`);
  On the placed layout, with ideal clocks, the same audit passes in 9
  minutes in CI's early run (sdc 23 of 23, constrained 19 of 19, exceptions
  3 of 3); on the routed layout the flow gate's constraint read and
  `check_setup` stand in, and nothing stands in for the audit of the clock
  definitions.
- Coverage, gate-level simulation and power by sign-off were not run on the
  final layouts or with the testbench of commit 597225a.
- Starting utilization of 53.1% and 55.7% against 61% and 66%: the 66%
  outline did not route in three arrangements, and the outline was widened.
- Synthesized cells are 110,273 and 117,221 against the planned 80,000 and
  86,000, after the register stages; the locked size limit admits twice the
  plan, which misstates the specification.
- Constraint gaps that the flow gate counts: the reset inputs carry no input
  delay, and 42 input bits are not read by design.
- Mutant survivors that no port sequence shows, as reasoned in the testbench
  history: a fill generation bit that needs two fill slots at once, the base's
  dictionary flag of lane 7, the register crossing's early error, a held
  context grant in a cycle whose read is unused, two performance-only control
  mutants and one equivalent one.
- Lane registers `l2_bank_q` to `l4_bank_q` and their port `l4_bank` are no
  longer read since the crossbar carries its own grants, and some directory
  inputs at the top are unused; they stay, since the RTL is frozen and
  synthesis removes them.
- Placement WNS of -56.9 ps (base) and -126.4 ps (final drop) against the goal
  of -42 ps; the last ECO closes timing after routing.

## RTL freeze

The RTL is frozen at commit 96d314d. A change now needs a reason from a
report, a review finding or a failing test. The outline is a die of
207.04 x 328.59 um (68,030 um2) with a core of 202.72 x 324.27 um, the same for
both revisions. It is wider than the 66% rule gives for the final drop
(182.4 x 291.9 um core), because three arrangements at that outline did not
route. Starting utilization, measured by the floorplan check, is 53.1% for
the base and 55.7% for the final drop (run 13).

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, runs the sign-off command's
function checks (lock, design, bench and mutants) on both levels side by
side, and then takes both levels from synthesis to GDS at eight threads each,
with the floorplan check, the early sign-off on the placement, the flow gate
(unconstrained ends, unmatched constraints, macros, supplies, unrouted nets,
router markers and slack), the equivalence proof of the final netlist, the
scan shift through all 16 chains and the comparison of the two revisions'
final DEFs. Each project check also runs on its fault case. A miss of the
project's own checks passes only while `signoff/pending` lists it. The whole
sign-off, whose timing audit takes over three hours a level, runs as a
release target. Other targets:

| Target | What it does |
|---|---|
| `make bench LEVEL=hwc` | the testbench on RTL in the simulator, every run |
| `make model` | the two protocol models (outside CI) |
| `make synth floorplan place cts route eco eco-rc final gds LEVEL=hwc` | synthesis and the layout stages, each saving its database under `build/hwc/` |
| `make views LEVEL=hwc` | LEF abstract and Liberty at the slow and fast corners, in `build/hwc/views/` |
| `make check-floorplan LEVEL=hwc` | the placed design held to the floorplan and scan targets |
| `make release-hwc` | one level to GDS and views, its flow gate and equivalence, then the whole sign-off |
| `make signoff` | both release runs and the revision comparison of the final layouts |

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
| [hwc integration notes](doc/integration.rst) | pins, clocks, resets and power for chip integration |
| [hwc design review](doc/design_review.rst) | review findings and their covers |
| [hwc runs](runs/runs.rst) | the table of runs, with a record of each |
| [hwc project checks](checks/README.rst) | the project's own checks and their fault cases |
| [hwc protocol models](model/README.rst) | the two protocol models, their sizes and findings |
| [Tools](tools/README.rst) | the tools, their versions and which runs each step |
