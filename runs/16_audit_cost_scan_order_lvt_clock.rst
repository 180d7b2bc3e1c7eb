==========================================================
Run 16: timing audit cost, scan chains by leaf, LVT clock trees, hold margin
==========================================================

1. Timing audit on the routed layout
====================================

Sign-off's timing audit (the checks sdc, exceptions, constrained and clocks)
searches the paths from each of the 3,311 port bits apart, once with the
path exceptions held back and once with them applied, so 6,622 searches a
mode. Each search took 2.6 to 5.5 s on the routed base of run 14, and no run
of the audit has ended. To find whether the constraints make each search
cost a full update, the routed base of run 15 was loaded in a session of its
own as sign-off loads it (database, Liberty of the SS corner, sign-off's SPEF
of that corner, the functional mode's constraints, clocks propagated, OCV,
recovery, removal and gating checks on), and single searches were timed on
one thread.

The following table gives the times of one search with each set of
constraints. Every session shared the machine with other runs (synthesis,
equivalence proofs and the other sessions), so the times vary by about a
second.

=========================================  ==========================  ==========  ==============
Constraints                                Start of the search         Paths       Time (s)
=========================================  ==========================  ==========  ==============
As written                                 ``axi_rdata[5]``, ``[6]``   2 each      2.6, 2.7
As written                                 ``cmd_valid``               262         2.7
As written                                 ``ahb_hsel``                26          2.5
As written                                 ``scan_in[3]``, ``rst_n``   2, 10       3.5, 2.8
As written                                 three register clock pins   66 each     2.6 to 3.9
As written, search to one register         one data pin                1           0.02
Without exceptions                         ten ports                   0 to 514    2.2 to 2.8
Without reference pins (plain ``-clock``)  eight ports                 0 to 514    2.8 to 4.1
=========================================  ==========================  ==========  ==============

A search from a point costs the same whether it starts at a port or at a
register, whatever its fan-out, with or without the exceptions and with or
without the reference pins of the port budgets, while a search to a point
takes 20 ms. The time is the timer's search with a start filter, which
visits the whole design however few paths it finds. No input gates or
selects a clock ahead of its reference pin here (the functional mode holds
``scan_en`` at 0 and no other input reaches a clock pin), and nothing in the
constraints was found to change the cost, so the constraints were left as
they are.

At 2.2 to 2.7 s a search, one mode would need 4 to 5 hours. A whole sign-off of
both levels side by side at seven jobs each, so that the two modes of each
level would be audited at once, was started on the first layouts of this
run (run 16 A, section 5). It ran both levels' six timing sessions of about
4.3 GB each beside the two sign-off processes of about 9 GB each, and after
13 minutes the machine's 47 GB ran out, the kernel stopped a sign-off
process, and both runs ended. Lock, design, size, placement, structure, grid, macros and
crossings had passed on both levels by then. The release run now takes two
jobs a level (commit 5947462). The sign-off of section 7 therefore left the
audit out, and an audit of its own followed on the final base (section 7).

2. Scan chains by clock leaf
============================

Chains are stitched by location after global placement, before the tree
exists. In the base of run 15, 12,390 of its 23,738 scan hops joined flops
under different leaves of the clock tree, and each such hop needs hold
buffers for the skew between the leaves and the 5% derate on their unshared
branches: 8,755 of the final base's 15,799 hold buffers sat on scan inputs.

The clock tree stage now regroups each chain after the tree is built. Each
chain keeps its flops, its first flop and its last flop, so its input net
and the path to ``scan_out``, which repair may have rebuffered, stay as they
were placed. The other flops are grouped by the net that clocks them, the
groups follow in the order in which the stitch first reached them, and each
group keeps the stitch's order. Each flop takes its stitched output net with
it, so a buffer that repair put on that net still drives the flop's new
successor. The stage writes the new order to ``4_scan_chains.txt``, which
the scan shift check reads. The following table counts the hops across
leaves before and after.

=========================================  ==============  ==============
Hops across leaves                         hwc             hwc_dict
=========================================  ==============  ==============
Stitched by location, RVT tree (run 15)    12,390          11,951
Grouped by leaf, RVT tree (run 16 A)       2,482           2,143
Stitched by location, LVT tree             11,033          11,409
Grouped by leaf, LVT tree (run 16)         1,968           1,768
=========================================  ==============  ==============

3. LVT clock trees
==================

The tree builder took its buffers from the netlist's first threshold
voltage, RVT (846 BUFx8 and 850 others in the base), and the base's tree
had 514 ps of insertion at SS from the pins at the north middle of a die
328 um tall. The 5% derate on its long unshared branches was what the hold
buffers at the macro inputs and on many data paths paid for. The tree is
now built of LVT buffers (BUFx4, BUFx8, BUFx12f and BUFx16f, with a BUFx16f
root), still priced on M5. It was first tried at the tree stage on the base
and the final drop (trial T1), then adopted, and both levels were built
again from the tree on.

4. Hold margin for the top
==========================

Flat timing at a top reads hold inside a block 4 to 6 ps worse than the
block alone, and the base of run 15 met hold at sign-off by +1.3 ps at FF
(``axi_rdata[96]`` into the read data register). The last ECO repaired hold
to 2 ps, and the slow-corner setup pass after it took up to 1.5 ps back.
Its hold margin is now 7 ps, so that sign-off keeps at least 5 ps.

5. Results
==========

Both levels were built from the same synthesized netlists (the RTL cleanup
of commit 1f7027c leaves them byte for byte the same) and placed as in
run 15. Run 16 A is the flow with the chains by leaf and the hold margin
(commit 92f4089) and the RVT tree. Run 16 adds the LVT tree (commit
d95cb4a). The following table gives the flow's figures, from the router's
extraction up to the routed-wire ECO and from the open extractor's
parasitics after it.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          hwc 15      hwc 16 A    hwc 16      dict 15     dict 16 A   dict 16
==============================  ==========  ==========  ==========  ==========  ==========  ==========
WNS at placement (ps)           +44.5       +44.5       +44.5       +34.3       +34.3       +34.3
WNS after the tree (ps)         +3.1        +1.5        +1.7        +2.0        +1.4        +0.6
WNS at global route (ps)        -10.3       -11.8       +12.0       +9.8        +0.3        +0.9
WNS after detailed route (ps)   -55.7       -29.6       -112.6      -121.2      +3.0        -5.4
WNS after routed-wire ECO (ps)  +6.3        +5.4        +11.1       +10.4       +6.5        +5.6
WNS, final (ps)                 +5.89       +2.07       +16.47      +17.12      +13.67      +2.87
Hold, final (ps)                +0.61       +8.21       +11.16      +8.64       +9.39       +9.67
Hold buffers at the tree        9,633       5,604       2,475       6,811       4,106       3,046
Hold buffers, final             15,799      11,400      5,881       12,903      7,399       6,705
  at macro inputs               1,317       1,436       138         575         621         522
  at scan inputs                8,755       2,382       1,472       7,597       1,647       1,317
  at other data pins            5,727       7,582       4,271       4,731       5,131       4,866
Scan hops across leaves         12,390      2,482       1,968       11,951      2,143       1,768
Insertion at SS (ps)            514.9       513.9       360.2       436.1       431.5       365.0
Spread at SS (ps)               56.1        61.7        31.8        43.1        48.7        36.2
Insertion at FF (ps)            287.1       286.5       221.0       245.8       242.5       232.7
Cell area, final (um2)          21,529      21,211      20,654      22,481      22,050      21,819
SLVT share, final               0.4%        0.4%        0.4%        1.1%        1.1%        1.1%
==============================  ==========  ==========  ==========  ==========  ==========  ==========

Against run 15, the hold buffers of the final layouts fell by 63% in the
base and 48% in the final drop, and those at the macro inputs of the base
by 90%. Clock insertion at SS fell to 360 and 365 ps, against the aim of
about 350 ps, and the spread to 32 and 36 ps. The routers, markers and
antenna checks of every stage ended clean. The scan shift passes on all 16
chains of both final netlists.

.. image:: 16_layout_hwc_dict.png
   :width: 240

*The routed final drop of run 16 after the last ECO, drawn by*
``make final-picture``.

6. Routed timing
================

Detailed routing lost 124.6 ps against global routing in the base and
6.3 ps in the final drop. In the base the worst paths after detailed
routing are not those of global routing. At global route a dedupe macro's
address and the lane paths lead (+12.0 ps), while after detailed routing
the context table's read data lead: ``u_ctx_table.data_word[117]`` at
-112.6 ps, then ``data_word[53]``, ``data_other[117]``, ``[181]`` and
``[53]`` at -101 to -92 ps, none of them among the ten worst at global
route. In run 16 A the same class led after detailed routing
(``data_word[82]`` at -29.6 ps). These are the wires from the context
macros' read data to their registers, which earlier runs also found, and
the routed-wire ECO, which moves late nets to faster layers and resizes,
mends them (+11.1 ps).

The three worst endpoints share one path: context macro 7's read data bit,
a net of 128.6 um to a port buffer of repair, a net of 113.4 um with seven
pins, then an AO332 and two OR4 gates. The detailed router's wires are
close to the pins' half-perimeter (128.6 against 124.2 um, and 113.4
against 96.3 um), so the loss is not in detours. By layer the macro's net
runs 72.1 um on M3, 38.9 um on M6 and 17.5 um on M2, M4, M5 and M7, and the
buffered net 45.7 um on M3, 30.6 um on M5, 18.0 um on M7 and 19.0 um on M2,
M4 and M6 (summed from the routed DEF), so most of their north-south run
lies on M3, the most resistive of the vertical layers that signals use
here. The cause is therefore the layer the long nets end on, which the
global route's estimate does not foresee. Promoting such nets to M5 and M7
before detailed routing was not tried.

7. Sign-off
===========

Both final layouts of run 16 were signed off with every check but the
timing audit, at two jobs a level, side by side, from a checkout of commit
84a30ca, with ``--record`` (``runs/signoff.csv``). Each run took 108
minutes (base) and 117 minutes (final drop). The following table gives the
results.

=================================  ====================  ====================
Check or figure                    hwc                   hwc_dict
=================================  ====================  ====================
Checks passed                      23                    23
Open (pending)                     goals: die area       goals: die area
Not run                            clocks, sdc,          clocks, sdc,
                                   constrained,          constrained,
                                   exceptions            exceptions
Verdict                            SIGNOFF PARTIAL       SIGNOFF PARTIAL
Slack items                        42 of 42              42 of 42
Setup, worst (func, SS)            +18.2 ps              +3.3 ps
Hold, worst (FF, both modes)       +11.2 ps              +9.7 ps
IR drop, worst rail                1.35% (8.5 mV)        1.62% (10.2 mV)
Power on the workload              164.0 mW              171.2 mW
Lines and branches covered         99.55%, 99.42%        99.55%, 99.42%
Mutants caught, all and control    26 of 30, 17 of 20    27 of 30, 17 of 20
DRC by the deck, LVS               3 of 3, 7 of 7        3 of 3, 7 of 7
Gate-level simulation              24 of 24              24 of 24
Electrical                         13 of 13              13 of 13
=================================  ====================  ====================

The last lines of the base's sign-off, shortened:

::

   PASS  lvs          7 of 7 items passed, 315 s
   PASS  ir           2 of 2 items passed, 3227 s
   PASS  slack        42 of 42 items passed, 3230 s
   PASS  drc          3 of 3 items passed, 5748 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 68030 (at most 62800) [open: ...]
   SIGNOFF PARTIAL hwc (not signed off): 23 passed; open: goals; not applicable:
     frozen, antenna, rebuilt, levels, faults, record; not run: clocks, sdc,
     constrained, exceptions

Both levels now keep more than 5 ps of hold at every corner and mode for
timing at the top. The final drop's setup margin fell from +17.5 ps
(run 15) to +3.3 ps, on the slow corner of the functional mode. The
sign-off's mutant draws miss the same seven mutants as in run 15, since its
benches run on a flat netlist; six of them are caught by the internal checks
of the project's own bench (commit 1f0524f), and the seventh cannot change
a value while ``fill_slot`` is one-hot.

The earlier whole sign-off at seven jobs a level, on the layouts of
run 16 A, had passed lock, design, size, placement, structure, grid, macros
and crossings on both levels when it ran out of memory (section 1).

An audit-only sign-off of the final base (the checks sdc, exceptions,
constrained and clocks, two jobs) followed. Its functional mode's first
pass, 3,311 port bits without the exceptions, took 49 minutes, about 0.9 s
a search with the machine otherwise lightly loaded, and its second pass had
reached 831 of 3,311 port bits 16 minutes later, with the shift mode not
yet begun, when the run was stopped so that this run's results could land.
At that rate a mode needs about 1.7 hours, so a whole run that starts the
two modes side by side can end within a working period; the four checks
stay pending until one does.

CI on a clean clone of commit 1f0524f, with an empty home, passed
``.ci/run`` in 35 minutes, and its final DEFs of both levels are byte for
byte the layouts that this sign-off read.

8. Not done or unchecked
========================

- The timing audit was not run to its end on the routed layouts (sections 1
  and 7).
- Insertion is 10 to 15 ps above the aim of about 350 ps, and no trunk to
  the die's centre or spine was tried.
- The routed timing of the context table's read paths was read but not
  fixed (section 6).
