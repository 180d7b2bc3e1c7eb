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

*The routed base revision (run 05), drawn by `make final-picture`.*

**Not signed off.** No whole run of the sign-off command has been made yet.
Both levels route, but setup misses the 833 ps clock by about 300 ps, the
starting utilization misses its target, and the items of the pending list
(`signoff/pending`) stand open. Each figure below names the run that made it
and the RTL commit of that run. The RTL has since gained register stages on
the cross-die paths and the table read-modify-writes (commits 372835f and
ccfe75b). The base on that RTL routed at -318 ps with a TNS of -515 ns, down
from -1,536 ns.

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Run, RTL commit |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, met | WNS -318 ps, TNS -515 ns | WNS -284 ps | routed: run 07, f0c3e91 (base); run 05, 74933f4 (final drop) |
| Hold at SS and FF, 8 ps uncertainty | met | +0.95 ps | +1.0 ps | same |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | bench `test=workload`, 8d68d49 |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | same |
| Hit latency | at most 6 cycles | 6 | 6 | same |
| Bench runs | all pass | 11 of 12 | 11 of 12 | same; `test=reset_core` fails |
| Synthesized cells | about 80,000 and 86,000 | 89,667 | 91,679 | run 01, 16 slots |
| SLVT share | at most 25% | 1.5% | 1.5% | run 06, final |
| Starting utilization | 61% and 66% | 41.1% | 42.3% | run 03 |
| Outline, side ratio 1.6 | one outline | 207.0 x 328.6 um die | same | run 02 |
| Pins and die area equal in both revisions | equal | equal | equal | revision comparison, floorplan of 909d6ec |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | run 05 |
| Router DRC markers | none | 20 | 23 | run 07, run 05 |
| Scan chains shift | 16 chains | 16 of 16 | 16 of 16 | run 06, project checks |
| No control output unknown after reset | none | none | none | same |
| Static IR drop | at most 3% a rail | not run | not run | |
| Mutants caught, all and control | 85% and 70% | 80% and 80% | not run | sign-off function run on 268a81b |
| Line and branch coverage | 90% | passed | not run | same |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table, with
  the second review's six cases (all pass their bench checks).
- RTL of both revisions at full size with all 24 macros, one module a file.
- Self-checking testbench and reference model, twelve runs; the throughput
  and latency goals are met on both levels.
- Synthesis, floorplan, power grid, scan insertion (16 chains), placement,
  clock trees, routing, final database, netlist, parasitics and GDS of both
  levels, with the pins of both revisions from one committed pin file.
- Project checks: floorplan and scan targets, revision comparison, flow gate,
  equivalence, scan shift, four-state reset simulation, SLVT share and clock
  report, each with a fault case that it must fail on.
- CI: lock, design, bench and mutants of both levels, and the flow of both
  levels through detailed routing with the early sign-off, the floorplan
  check, the flow gate and equivalence.

Open:

- Setup timing, about -300 ps after routing (run 05 and the CI trial), and
  -295 to -371 ps at placement on the latest RTL. The worst paths left run
  from the slot directory into the miss handler, through the lane read
  crossbar into the response register, and from `scan_en`, whose input
  budget counts from a register that the tree clocks at about 400 ps.
- `test=reset_core` fails on both levels: a register write some 300 cycles
  after a core reset is answered with ERROR. The mutant draws wait on it.
- Starting utilization of 41% and 42% against 61% and 66%: the 66% outline
  did not route in three arrangements, and the outline was widened.
- Router markers where two macros of one column abut; a gap of 0.288 um
  between stacked macros cleared them in a trial and is not yet in the
  floorplan.
- Constraint gaps: the reset inputs carry no input delay, and 42 input bits
  that the design does not read (offset bits 3 to 0 of each lane, `axi_bid`,
  `axi_rid`, `axi_rlast`, `ahb_htrans[0]`) show as unconstrained.
- The locked size limit admits twice the specification's planned cells; the
  plan's counts are held by the first synthesis run instead.
- Not yet run: a whole sign-off run, IR drop, DRC and LVS by the sign-off
  decks, an ECO stage, and the hand-off views beyond GDS, DEF, netlist and
  SPEF.
- The two protocol models pass with the corrected rules, but the seven cases
  they found are not yet bench tests, and the RTL has not been checked
  against them.

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, runs the sign-off command's
function checks (lock, design, bench and mutants) on both levels, and takes
both levels through synthesis, floorplan, placement, clock tree and detailed
routing, with the floorplan check, the early sign-off, the flow gate, the
equivalence proof and the comparison of the two revisions' pins. A miss of
the project's own checks passes only while `signoff/pending` lists it.
Other targets:

| Target | What it does |
|---|---|
| `make bench LEVEL=hwc` | the testbench on RTL in the simulator, every run |
| `make model` | the two protocol models (outside CI) |
| `make synth floorplan place LEVEL=hwc` | synthesis and the layout stages, each saving its database under `build/hwc/` |
| `make check-floorplan LEVEL=hwc` | the placed design held to the floorplan and scan targets |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command |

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
