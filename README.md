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

*The routed base revision of run 15 after the last ECO, with its macros and
clock nets, drawn by `make final-picture`.*

**Not signed off.** Every check of the sign-off command but the timing audit
passes on both final layouts of run 15: 24 checks each, among them setup and
hold at SS, FF and TT in both modes (42 of 42), DRC by the deck, LVS, IR
drop, electrical limits, equivalence, crossings, coverage, mutants,
gate-level simulation, power and the goals (verdict SIGNOFF PARTIAL, since
the audit was not run). The routed timing audit (clocks, sdc, constrained,
exceptions) searches each of 3,311 port bits apart and has not finished on
any layout of this size; its four checks are pending as a limit of the tool
(below).

Each figure below names the run that made it. The layouts of run 15 are those
that the flow of commit d6e5955 builds: CI on a clean clone of that commit
rebuilt both final DEFs byte for byte. The testbench is that of commit
597225a, and the RTL that of commit 59ae96f.

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Run |
|---|---|---|---|---|
| Core clock, setup at SS, FF and TT with OCV | 833 ps, met | +12.2 ps (42 of 42 slack items passed) | +17.5 ps (42 of 42) | sign-off on run 15 |
| Hold at SS and FF, 8 ps uncertainty | met | +1.3 ps | +8.7 ps | sign-off on run 15 |
| Placement WNS at SS, scan flops, 5% OCV, 25 ps uncertainty | better than -42 ps | +44.5 ps | +34.3 ps | run 15, flow |
| Global route | no overflow | none | none | run 15, flow |
| Router DRC markers | none | 0 (flow) | 0 (flow) | run 15, flow |
| Electrical limits (Liberty slew 320 ps) | met | passed, 13 of 13 | passed, 13 of 13 | sign-off on run 15 |
| LVS, IR drop | clean, at most 3% a rail | passed, passed (1.40%) | passed, passed (1.71%) | sign-off on run 15 |
| DRC by the sign-off deck | clean | passed, 3 of 3 | passed, 3 of 3 | sign-off on run 15 |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | sign-off bench, run 15 |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | same |
| Commands a cycle, all on one dictionary | 1 | 1.0 | 1.0 | same |
| Hit latency | at most 6 cycles | 6 | 6 | same |
| Bench runs | all pass | 12 of 12 (bench check 16 of 16) | 12 of 12 (bench check 16 of 16) | same |
| Mutants caught, all and control | 85% and 70% | 26 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | same |
| Line and branch coverage | 90% | 99.55% and 99.42% | 99.55% and 99.42% | sign-off coverage, run 15 |
| Gate-level simulation, synthesized and final netlists | bench passes | passed, 24 of 24 | passed, 24 of 24 | sign-off on run 15 |
| Equivalence, final netlist to RTL | proven | sign-off passed; project check in 46 s | sign-off passed; project check in 50 s | run 15 |
| Clock and reset crossings | listed, with their structure | passed, 5 of 5 | passed, 5 of 5 | sign-off on run 15 |
| Synthesized cells | about 80,000 and 86,000 | 110,301 | 117,730 | run 15, 16 slots |
| Starting utilization | 61% and 66% | 53.0% | 56.0% | run 15, floorplan check |
| Outline, side ratio 1.6 | one outline | 207.0 x 328.6 um die | same | run 02 |
| Pins and die area equal in both revisions | equal | equal | equal | revision comparison of the final DEFs, run 15 |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | floorplan check, run 15 |
| Scan chains shift | 16 chains | 16 of 16 | 16 of 16 | scan shift on the final netlists, run 15 |
| Clock insertion at SS, spread | recorded | 514.9 ps, 56.1 ps | 436.1 ps, 43.1 ps | clock report, run 15 |
| SLVT share | at most 25% | 0.4% | 1.1% | run 15, final netlists |
| Timing audit (clocks, constraints, exceptions) | pass | not finished (205 of 3,311 port bits after 17 minutes, routed base of the earlier flow) | not run | sign-off, run 15 |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table; every
  serious finding of the review has a cover that passes, apart from R8
  (starting utilization), which is missed. The six cases of the second
  review (S1 to S6) are rules of the specification with covers that pass.
- RTL of both revisions at full size with all 24 macros, one module a file,
  with two rounds of register stages on the long and deep paths. RTL freeze
  is declared at commit 96d314d (below), with one change since, from a
  timing report.
- Self-checking testbench and reference model, twelve runs, all passing on
  both levels, with directed sequences for the seven cases of the protocol
  models and checks for every mutant survivor that the ports can show; the
  draw of all mutants catches 26 and 27 of 30 (bar 26) and the control draw
  17 of 20 on both levels (bar 14).
- Constraints of both modes, with `scan_en` held by case analysis in each;
  the layout sessions read it free under a false path, so that its tree is
  buffered.
- Synthesis, floorplan with a row channel past the first tail column, power
  grid, scan insertion (16 chains), placement with port buffers at their
  pins and setup repair, clock trees, routing, an ECO on the routed wires and
  a last ECO on the open extractor's parasitics (which also sizes port
  buffers near the slew limit), final database, GDS, LEF abstract and
  Liberty of both corners for both levels, with the pins of both revisions
  from one committed pin file.
- Placement WNS at SS: +44.5 ps (base) and +34.3 ps (final drop) against the
  goal of -42 ps (run 15), where run 13 placed at -56.9 and -126.4 ps.
- Sign-off of both final layouts of run 15: every check but the timing audit
  passes (24 each), and `runs/signoff.csv` holds both levels' figures
  (`signoff run --record`). The final drop's port buffer slew of run 13 is
  gone.
- CI takes both levels to GDS and runs the flow gate, equivalence of the final
  netlist, the scan shift, the SLVT share, the clock report and the revision
  comparison on them, and the four-state check of control outputs after
  reset on the RTL, each with its fault case where it has one.
- Sign-off configuration: the fixed AXI4 fields and unread port bits under
  allow, and every clock and reset crossing listed.

Open:

- The timing audit (sdc, exceptions, constrained, clocks) searches from each
  of the 3,311 port bits one at a time, about 2.6 to 5.5 s a search on the
  routed layout, so one mode needs about 5 hours 20 minutes; no run of it has
  ended within the time in which the project's runs land (run 15 had done
  205 port bits of the first pass after 17 minutes). The four checks are
  pending as a limit of the tool (`tool:` in `signoff/pending`). On the
  placed layout, with ideal clocks, the same audit passes in CI's early run
  (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3); on the routed
  layout the flow gate's constraint read and `check_setup`, and the project's
  clock report (insertion, spread and port registers at both corners), stand
  in.
- Starting utilization of 53.0% and 56.0% against 61% and 66%: the 66%
  outline did not route in three arrangements, and the outline was widened.
- Synthesized cells are 110,301 and 117,730 against the planned 80,000 and
  86,000, after the register stages; the locked size limit admits twice the
  plan, which misstates the specification.
- Constraint gaps that the flow gate counts: the reset inputs carry no input
  delay, and 42 input bits are not read by design.
- Mutant survivors that no port sequence shows, as reasoned in the testbench
  history: a fill generation bit that needs two fill slots at once, the base's
  dictionary flag of lane 7, the register crossing's early error, a held
  context grant in a cycle whose read is unused, and three control mutants
  (bank 7's fill head select, a slot's short-window flag at the top of its
  count, a dedupe read valid stuck at one).
- The base meets hold by +1.3 ps at FF on one input path (`axi_rdata[96]`
  into the read data register), the least margin of the design; the next
  endpoint has +5.9 ps.
- Lane registers `l2_bank_q` to `l4_bank_q` and their port `l4_bank` are no
  longer read since the crossbar carries its own grants, and some directory
  inputs at the top are unused; they stay, since the RTL is frozen and
  synthesis removes them.

## RTL freeze

The RTL is frozen at commit 96d314d. A change now needs a reason from a
report, a review finding or a failing test. One change has been made since:
the spill and fill unit's read data register loads in every cycle (commit
59ae96f), because run 14's final timing report put `axi_rvalid`, as the
enable of its 256 bits, on the base's only failing path. The outline is a
die of 207.04 x 328.59 um (68,030 um2) with a core of 202.72 x 324.27 um, the
same for both revisions. It is wider than the 66% rule gives for the final
drop (182.4 x 291.9 um core), because three arrangements at that outline did
not route. Starting utilization, measured by the floorplan check, is 53.0%
for the base and 56.0% for the final drop (run 15).

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, runs the sign-off command's
function checks (lock, design, bench and mutants) on both levels side by
side, and then takes both levels from synthesis to GDS at eight threads each,
with the floorplan check, the early sign-off on the placement, the flow gate
(unconstrained ends, unmatched constraints, macros, supplies, unrouted nets,
router markers and slack), the equivalence proof of the final netlist, the
scan shift through all 16 chains, the SLVT share, the clock report and the
comparison of the two revisions' final DEFs; the four-state check of control
outputs after reset runs on the RTL with the function checks. Each project
check also runs on its fault case. A miss of the
project's own checks passes only while `signoff/pending` lists it. The whole
sign-off, about two and a half hours a level without the timing audit and
over five hours a mode for the audit, runs as a release target. Other targets:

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
