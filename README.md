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

*The routed base revision of run 12 after the ECO, with its macros and clock
nets, drawn by `make final-picture`.*

**Not signed off.** The first whole run of the sign-off command (run 10, on
the routed base of run 09) failed on setup by 156 ps, on hold by 6 ps, on the
router markers where stacked macros abut, on six unbuffered ports and on
missing configuration entries, and its timing audit stopped at its time-out.
The configuration, the floorplan and the flow have since been mended for each
of these. With a second round of register stages (run 11), a row channel past
the first tail column (run 12) and an ECO stage on the routed database, both
levels route to GDS with no router marker, and sign-off's timing check
passes on both (setup and hold at SS, FF and TT in both modes). Its
electrical check fails on the slew of the scan enable tree, and no whole
sign-off run has been made of these layouts yet.
Each figure below names the run that made it and the commit of that run.

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Run, commit |
|---|---|---|---|---|
| Core clock, setup at SS, FF and TT with OCV | 833 ps, met | +3.9 ps (flow, after the ECO); sign-off slack passed, 42 of 42 | +0.8 ps (flow, after the ECO); sign-off slack passed, 42 of 42 | run 12, b1fbdd0 |
| Hold at SS and FF, 8 ps uncertainty | met | +10.1 ps (flow); passed at sign-off | +10.0 ps (flow); passed at sign-off | same |
| Global route | no overflow | none | none | same |
| Router DRC markers | none | 0 (flow) | 0 (flow) | same |
| Electrical limits (Liberty slew 320 ps) | met | 53 pins of the `scan_en` tree over, worst 385 ps | 40 pins over, worst 377 ps | sign-off on run 12 |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | CI run on 1d5c552 |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | same |
| Hit latency | at most 6 cycles | 6 | 6 | same |
| Bench runs | all pass | 12 of 12 | 12 of 12 | same |
| Mutants caught, all and control | 85% and 70% | 20 of 30 (missed) and 16 of 20 | 19 of 30 (missed) and 16 of 20 | same |
| Line and branch coverage | 90% | 99.35% and 99.18% | 99.36% and 99.19% | sign-off coverage check on 500fe67 |
| Equivalence, placed netlist to RTL | proven | proven in 72 s | proven in 85 s | same |
| Equivalence and structure of the final netlist | pass | passed | passed | sign-off checks on run 12 |
| Clock and reset crossings | listed, with their structure | passed, 5 of 5 | passed, 5 of 5 | same |
| Synthesized cells | about 80,000 and 86,000 | 110,273 | 117,221 | run 11, 16 slots |
| Starting utilization | 61% and 66% | 53.1% | 55.7% | run 12 |
| Outline, side ratio 1.6 | one outline | 207.0 x 328.6 um die | same | run 02 |
| Pins and die area equal in both revisions | equal | equal | equal | revision comparison at placement, CI |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | floorplan check, CI |
| Static IR drop | at most 3% a rail | passed on the layout of run 09 | not run | run 10 |
| DRC and LVS by the sign-off decks | clean | DRC passed and one LVS short at abutting macros, layout of run 09 | not run | run 10 |
| Scan chains shift | 16 chains | 16 of 16 | 16 of 16 | run 06, project checks |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table; every
  serious finding of the review has a cover that passes, apart from R8
  (starting utilization), which is missed.
- RTL of both revisions at full size with all 24 macros, one module a file,
  with two rounds of register stages on the long and deep paths.
- Self-checking testbench and reference model, twelve runs, all passing on
  both levels, with directed sequences for the seven cases of the protocol
  models; line and branch coverage over 99% on both levels (500fe67); the
  throughput and latency goals are met on both levels.
- Constraints of both modes, with `scan_en` held low in the functional mode.
- Synthesis, floorplan with a row channel past the first tail column, power
  grid, scan insertion (16 chains), placement, clock trees, routing, a timing
  ECO on the routed database, final database and GDS of both levels, with
  the pins of both revisions from one committed pin file. Both levels route
  with no marker and meet setup and hold in the flow's timing (run 12).
- Project checks: floorplan and scan targets, revision comparison, flow gate,
  equivalence from the synthesis stages, scan shift, four-state reset
  simulation, SLVT share and clock report, each with a fault case.
- Sign-off configuration: the fixed AXI4 fields and unread port bits under
  allow, and every clock and reset crossing listed; structure, crossings and
  equivalence pass on both routed levels.

Open:

- Sign-off's electrical check fails on both levels: 53 and 40 pins of the
  `scan_en` tree (clock gate and scan flop SE pins) switch slower than
  Liberty's 320 ps. `scan_en` is held by case analysis in every mode, so the
  flow's repair never sees its net; the repair needs the enable free of the
  case analysis (for example under a false path) in the layout sessions.
- No whole sign-off run of the layouts of run 12. Timing, electrical limits,
  structure, crossings and equivalence were run by sign-off as given in the
  table; the routing check, coverage, gate-level simulation, power, IR drop,
  DRC and LVS by its decks, and the timing audit were not run to the end on
  them.
- The timing audit of sign-off (clocks, constraints, exceptions) searches
  from each of the 3,311 port bits in about 2.5 s each and needs some 2.5
  hours a mode. It stopped at its one-hour time-out in run 10, and the
  configuration now sets `patience = 4`. No run has finished it yet.
- The draw of all mutants misses its bar on both levels (20 and 19 of 30,
  bar 26) since the second round of register stages; the control draws pass.
  The survivors are listed in `signoff/pending` and have no test yet.
- Starting utilization of 53.1% and 55.7% against 61% and 66%: the 66%
  outline did not route in three arrangements, and the outline was widened.
- Synthesized cells are 110,273 and 117,221 against the planned 80,000 and
  86,000, after the register stages; the locked size limit admits twice the
  plan, which misstates the specification.
- Constraint gaps that the flow gate counts: the reset inputs carry no input
  delay, and 42 input bits are not read by design.
- No hand-off views beyond GDS, DEF, netlist and SPEF.
- The whole sign-off needs `runs/signoff.csv` from a run with `--record`.
- Lane registers `l2_bank_q` to `l4_bank_q` and their port `l4_bank` are no
  longer read since the crossbar carries its own grants, and some directory
  inputs at the top are unused; they are not yet removed.

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, runs the sign-off command's
function checks (lock, design, bench and mutants) on both levels, and takes
both levels through synthesis, floorplan and placement, with the floorplan
check and its fault case, the early sign-off, the equivalence proof of the
placed netlist and the comparison of the two revisions' pins. A miss of the
project's own checks passes only while `signoff/pending` lists it. Routing
and the whole sign-off take several hours a level and run as release
targets. Other targets:

| Target | What it does |
|---|---|
| `make bench LEVEL=hwc` | the testbench on RTL in the simulator, every run |
| `make model` | the two protocol models (outside CI) |
| `make synth floorplan place cts route eco final gds LEVEL=hwc` | synthesis and the layout stages, each saving its database under `build/hwc/` |
| `make check-floorplan LEVEL=hwc` | the placed design held to the floorplan and scan targets |
| `make release-hwc` | one level to GDS, its flow gate and equivalence, then the whole sign-off |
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
