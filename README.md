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
(`signoff/pending`) stand open. The figures below come from the runs named
in the table, on the RTL of commit 74933f4 unless the row says otherwise.

## Targets and results

The following table gives the specification's targets against the measured
results of both revisions.

| Target | Specification | hwc (base) | hwc_dict (final drop) | Source |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, met | WNS -302 ps | WNS -284 ps | run 05, routed |
| Hold at SS and FF, 8 ps uncertainty | met | +1.5 ps | +1.0 ps | run 05, routed |
| Reads a cycle, eight lanes on distinct banks | 8 | 8.0 | 8.0 | bench, `test=workload` |
| Commands a cycle, spread over the macros | 1 | 1.0 | 1.0 | bench, `test=workload` |
| Hit latency | at most 6 cycles | 6 | 6 | bench, `test=workload` |
| Synthesized cells | about 80,000 and 86,000 | 89,667 | 91,679 | run 01, 16 slots |
| SLVT share | at most 25% | 1.5% | 1.5% | run 04, clock tree |
| Starting utilization | 61% and 66% | 41.1% | 42.3% | run 03 |
| Outline, side ratio 1.6 | one outline | 207.0 x 328.6 um die | same | run 02 |
| Pins and die area equal in both revisions | equal | equal | equal | revision comparison |
| Signal routing | M1 to M7 | M1 to M7 | M1 to M7 | run 05 |
| Router DRC markers | none | 23 | 23 | run 05 |
| Static IR drop | at most 3% a rail | not run | not run | |
| Mutants caught, all and control | 85% and 70% | 80% and 80% | not recorded | sign-off function run |
| Line and branch coverage | 90% | passed | not recorded | sign-off function run |

## Open and closed

Closed:

- Specification, interface, integration notes and the review table.
- RTL of both revisions at full size with all 24 macros, one module a file.
- Self-checking testbench and reference model: twelve runs pass on both
  levels; the throughput and latency goals are met.
- Synthesis, floorplan, power grid, scan insertion (16 chains), placement,
  clock trees, routing, final database, netlist, parasitics and GDS of both
  levels, with the pins of both revisions taken from one pin file.
- Project checks: floorplan and scan targets, revision comparison, flow gate,
  equivalence, scan shift, four-state reset simulation, SLVT share and clock
  report, each with a fault case that it must fail on.

Open:

- Setup timing: about -300 ps after routing. Register stages on the long
  cross-die paths and on the table read-modify-writes are being added.
- Starting utilization of 41% and 42% against 61% and 66%: the 66% outline
  did not route in three arrangements, and the outline was widened.
- Router markers where two macros of one column abut; a gap of 0.288 um
  cleared them in a trial.
- Mutants at 80% against 85%.
- No whole sign-off run, no IR drop analysis, no DRC or LVS by the
  sign-off decks, no ECO stage and no hand-off views beyond GDS, DEF and
  netlist.
- The protocol models are not yet complete.

## Using the repository

The test command, which CI runs on every landing, is:

    make test

It checks the design descriptions and the lock, then runs the sign-off
command's function checks (lock, design, bench and mutants) on both levels.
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

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification, with the floorplan and the clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their covers |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each |
| [model/README.rst](model/README.rst) | the protocol models |
