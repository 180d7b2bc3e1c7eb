==========================================================
Run 19: long macro nets kept on the upper layers
==========================================================

1. Question
===========

Run 16 found that detailed routing lost 124.6 ps of setup against global
routing in the base, on the context table's read data (run 16, section 6).
This run reads where the loss comes from and tries three ways of keeping the
long nets on faster layers before global routing. Each trial ran the whole
flow from synthesis at eight threads in a folder of its own, on the flow of
commit 6ba140e (the release run's flow) with one added step (below), while the release run's
sign-offs (run 18) ran beside it. The tree-stage DEFs of E2 are the same
bytes as those of run 16 on both levels.

2. Reading
==========

The worst path after detailed routing in run 16's base runs from context
macro 1's ``rd_out[53]`` through net ``_024843_`` (seven pins) into an
AO332, two OR4 gates and ``u_ctx_table.data_word[117]`` (-112.6 ps, read
by the router's extraction on ``5_route.odb``). The net's wire delay is
420.1 ps at SS. Its lengths by layer, from the global route's guides and
from the drawn wires of the same database, are:

=====  ===============  ==============
Layer  Guides (um)      Drawn (um)
=====  ===============  ==============
M2     6.3              35.2
M3     82.1             152.2
M4     6.8              29.4
M5     75.8             15.2
M6     16.0             5.7
M7     51.9             26.8
=====  ===============  ==============

The global route put 128 of the net's 239 um on M5 and M7. The detailed
router drew 188 of 264 um on M2 and M3, and most of the net's length went to
the most resistive vertical layer. Global routing priced the net on its
guides' layers, so the loss appeared only once the wires were drawn. At the
tree stage the net's pins span 200.8 um (half-perimeter) and its path had
+160 ps at the placement estimate.

The base has 801 macro-driven nets whose pins span 100 um or more (489 of
the context table, 252 of the tail banks, 60 of the dedupe table), and 190 of
150 um or more. The final drop has 1,315 and 333 (709 and 143 of the tail
banks, whose read data reach farther there).

3. Steps tried
==============

A hook before global routing gives each chosen net the layer range M4 to M7
(``set_net_routing``). The routers keep to it as far as pin access allows,
and buffers that repair puts on such a net take the range over. M4 stays in
the range because the macros' pins are on M4.

===========  =========================================  ============  ============
Trial        Nets                                       hwc           hwc_dict
===========  =========================================  ============  ============
E1           every signal net spanning >= 100 um        1,607         2,098
E2           macro-driven nets spanning >= 100 um       801           1,315
E3           macro-driven nets spanning >= 150 um       190           333
===========  =========================================  ============  ============

E1b is E1 with the routed-wire ECO aiming at 15 ps in place of 5 ps. E4
keeps run 16's layout up to the hold pass of the last ECO and only raises
the last ECO's setup aim on the open extractor's parasitics from 2 to 10 ps
(final drop; the base already ends above 10 ps, so its last ECO would change
nothing). E4 ran the last ECO at four threads, from run 16's
``5_eco_hold`` database, and then the final stage and its timing at each
corner alone.

The step and the settings are in the flow as make variables
(``LONG_NET_LENGTH``, ``LONG_NET_DRIVERS``, ``ECO_SETUP_MARGIN``,
``ECO_RC_SETUP_MARGIN``), so each trial rebuilds from the committed files in
a build folder of its own. Run 16's flow is ``LONG_NET_LENGTH=0
ECO_RC_SETUP_MARGIN=2``; E1 adds ``LONG_NET_LENGTH=100 LONG_NET_DRIVERS=all``
to it, E1b also ``ECO_SETUP_MARGIN=15``, E2 ``LONG_NET_LENGTH=100``, E3
``LONG_NET_LENGTH=150`` and E4 ``ECO_RC_SETUP_MARGIN=10``. E5 combines E2 and E4
(``LONG_NET_LENGTH=100 ECO_RC_SETUP_MARGIN=10``) and was run from the
committed files of commit 6510cd4, from synthesis, on both levels.

4. Results
==========

Worst setup slack in ps at SS at each stage (global route after its repair,
detailed route, routed-wire ECO, both read by the router's extraction; then
the last ECO's first reading with both corners on the open extractor's
parasitics, and the flow's final timing at SS alone), final hold at FF, and
hold buffers of the final layout.

========  ========  ========  ========  ========  ========  ========  ======  =======
Level     Trial     Global    Detailed  ECO       Last ECO  Final     Hold    Hold
                                                  (both)    setup             buffers
========  ========  ========  ========  ========  ========  ========  ======  =======
hwc       run 16    +12.0     -112.6    +11.1     +15.8     +16.47    +11.16  5,881
hwc       E1        +10.8     +8.5      +8.5      +1.9      +2.36     +11.22  5,954
hwc       E1b       +10.8     +8.5      +15.6     +12.1     +12.54    +11.22  5,954
hwc       E2        +13.8     +23.2     +23.2     +23.0     +24.56    +11.13  5,895
hwc       E3        +8.7      +4.9      +12.7     -1.2      stopped   n/a     n/a
hwc_dict  run 16    +0.9      -5.4      +5.6      +0.8      +2.87     +9.67   6,705
hwc_dict  E1        -101.0    -41.6     +5.2      +3.0      +3.23     +9.66   7,209
hwc_dict  E2        -135.2    -39.6     +6.1      -16.7     +2.26     +9.65   6,948
hwc_dict  E3        stopped   n/a       n/a       n/a       n/a       n/a     n/a
hwc_dict  E4        +0.9      -5.4      +5.6      +0.8      +8.99     +9.67   6,705
hwc       E5        +13.8     +23.2     +23.2     +23.0     +24.56    +11.13  5,895
hwc_dict  E5        -135.2    -39.6     +6.1      -16.7     +9.91     +9.65   6,948
========  ========  ========  ========  ========  ========  ========  ======  =======

E3 of the base was stopped in its last ECO, and E3 of
the final drop in its detailed route, when the machine ran out of memory
(section 6). Detailed routing took 117 s (run 16), 92 s (E1) and 63 s (E2)
in the base, and 206 s, 496 s and 371 s in the final drop.

E5 rebuilt E2's route of both levels byte for byte from the committed
step, and the base's final DEF equals E2's, since its last ECO finds
nothing under the 10 ps aim. The final drop's last ECO then lifts E2's
+0.18 ps at SS to +9.91 ps.

In E2 the base's net ``_024843_`` is drawn 162 um on M5, 36 um on M7 and
0.1 um on M3 (guides: 109 um M5, 94 um M7), and detailed routing gains
9.4 ps on global routing instead of losing 124.6 ps.

5. Reading of the results
=========================

* In the base each trial removes the loss between global and detailed
  routing (-124.6 ps in run 16; -2.3, +9.4 and -3.7 ps in E1, E2 and E3), so
  the cause read in section 2 is confirmed: the long macro nets' layer.
* The final margin follows the last ECO's aim more than the route. Where
  detailed routing already meets the ECO's 5 ps aim, the ECO repairs only
  hold, and the open extractor then reads the worst path up to 13 ps lower
  than the router's extraction (E1: 8.5 to 1.9; E3: 12.7 to -1.2), while in
  run 16 it read 4.7 ps higher. With an aim of 15 ps (E1b) the base ends at
  +12.5 ps. E2 alone leaves the base with more margin (+24.6 ps) than run 16.
* In the final drop, E1 and E2 start global routing's repair at -101 and
  -135 ps on the append port's data registers (``u_append.push_data``,
  -105 ps in run 16 too); the router's repair reached -24 ps and was then
  taken back whole because it cost hold slack (RSZ-9930 in the route log),
  which run 16's repair was not. Detailed routing then loses less (-40 ps
  after the taken-back repair) and the ECO mends it, and the final setup is
  within 0.6 ps of run 16's (+3.23 and +2.26 against +2.87 ps). The final
  drop's thin margin is therefore not caused by the long nets' layers.
* No trial changes hold at the end or the hold buffers by more than 8%.
* In E4 the last ECO's setup pass at SS resized 29 cells (8 up, 14 down, 7
  to another threshold voltage) and took the final drop from +0.40 to
  +9.93 ps on its own reading; the final timing reads +8.99 ps at SS and
  the same +9.67 ps of hold at FF as run 16. The hold buffers are those of
  run 16, since the setup pass adds none.

* The clock trees are those of the tree stage, but E5's routed clock nets
  spread more: ``clk`` at SS 40.0 ps (base) and 42.8 ps (final drop), with
  insertion 360.9 and 364.6 ps, against 31.8 and 36.2 ps, 360.2 and
  365.0 ps in run 16 (flow's clock report). The long macro nets on M4 to M7
  share those layers with the clock nets; the cause was not read further.

6. Decision
===========

E2 mends the cause in the
base and gains 8 ps there, and is neutral within 0.6 ps in the final drop.
E4 gives the final drop 6 ps more setup margin at no cost in hold. E5, both
together, ends at +24.56 and +9.91 ps of setup and +11.13 and +9.65 ps of
hold at the flow's final timing, against +16.47 and +2.87 ps, +11.16 and
+9.67 ps in run 16, with 14 and 243 more hold buffers. Its settings are the
flow's defaults since commit ebaf6f1 (``LONG_NET_LENGTH`` 100,
``ECO_RC_SETUP_MARGIN`` 10), and its layouts pass the project's flow checks
(flow gate, equivalence of the final netlist, the scan shift of all 16
chains, the SLVT share, the clock report, the pin order check and the
revision comparison, each run on E5's layouts). They have not been through
sign-off: a whole sign-off of both levels did not fit beside the release
run (run 18), whose layouts are run 16's.

A sign-off of E5's final drop with the layout, logic and timing checks
(``--only``, without the function benches, whose RTL and testbench are
unchanged, and without the timing audit), at three jobs from a worktree of
commit 1f94933, passed lock, size, placement, structure, grid, design,
crossings, lvs and equiv (9 of 9 reported) in its first 12 minutes. It was
held while the machine's disk was full and while a CI trial ran, and then
stopped before its slack, electrical, power, IR, DRC, routing and gate-level
checks reported, so that the work could land; it gave no verdict.

While E3 ran on both levels beside the two release sign-offs, the machine's
47 GB ran out and the kernel stopped the final drop's sign-off process
(run 18). Since then trials are run beside a sign-off only one at a time
and only while the memory allows, and a 16 GB swap file (outside the
repository) was added.
Later the machine's disk filled with the trials' build folders beside the
release and CI builds, which stopped one CI trial (its final drop could not
write a database); the trial folders were removed and CI was run again.
