==========================================================
hwc integration notes
==========================================================

1. Block
========

``hwc`` is the history window controller of one compression engine, a hard
block of 207.036 x 328.590 um on ASAP7 with 24 SRAM macros and a core clock
of 1.2 GHz. The base revision and the final drop (define
``HWC_DICT_SHARING``) are built from one RTL tree into one outline with the
same pins and power grid, so either can be placed at the top without a
change of floorplan. The block has 3,348 signal pins and the supply pins
``VDD`` and ``VSS``. Signal routing inside the block stays on M1 to M7, and
M8 and M9 carry its power mesh.

2. Neighbours and pins
======================

The pins are placed by interface, as the following table lists. The match
engines sit to the west and the memory NoC to the east.

==============  =====================  ======  ============================================
Edge            Interface              Layers  Order
==============  =====================  ======  ============================================
west            match lanes            M4, M6  lane 0 at the south end, lane 7 at the north
north, west     command port           M5, M7
north, middle   clocks and resets      M5, M7  ``clk``, ``rst_n``, ``hresetn``, ``hclk``
north, east     AHB-Lite slave         M5, M7
east            AXI4 master            M4, M6  channels AW, W, B, AR, R from south to north
south           scan                   M5, M7
==============  =====================  ======  ============================================

The document *hwc pin order* gives every pin's edge, layer and position. It
is written from the final DEF by ``make pin-order``.

Every lane input is registered at the pin, and every lane output comes from
a flip-flop. The block's constraints give the top the budgets in the
following table. Each is the delay outside the block, counted from a
register clock pin at the block's mean clock arrival (section 3). The
minimum delay of every input and output is 0. The constraints take every
input as driven by a ``BUFx2_ASAP7_75t_R`` and every output as driving 5 fF.

=====================================  =====  ===========  ============
Ports                                  Clock  Input (ps)   Output (ps)
=====================================  =====  ===========  ============
``lane_*``                             clk    300          330
``cmd_*``                              clk    380          380
``axi_*``                              clk    420          450
``scan_in``, ``scan_out`` 0 to 14      clk    334          334
``ahb_*``                              hclk   1,100        1,100
``scan_in[15]``, ``scan_out[15]``      hclk   1,000        1,000
=====================================  =====  ===========  ============

3. Clocks
=========

``clk`` is the DDR5-4800 controller's half-rate clock at 1.2 GHz (833.3 ps),
and ``hclk`` the 400 MHz fabric clock, asynchronous to it. Both enter at the
north middle, ``clk`` at 104.652 um and ``hclk`` at 111.504 um from the west
edge.

3.1 Insertion delay
-------------------

The following table gives the clock arrival at the registers' clock pins,
measured from the clock pin, as the mean over all registers with the least
and greatest in parentheses. The figures are those of the flow's clock
report of the final layouts of the release run (run 22), each corner read in
a session of its own. The trees are built of LVT buffers.

=====  ======  ==============================  ==============================
Clock  Corner  hwc (ps)                        hwc_dict (ps)
=====  ======  ==============================  ==============================
clk    SS      363.2 (349.3 to 393.7)          390.6 (375.1 to 421.2)
clk    FF      226.8 (214.1 to 246.8)          247.3 (234.4 to 266.6)
hclk   SS      125.5 (122.7 to 126.1)          124.7 (124.1 to 125.4)
hclk   FF      76.8 (75.2 to 77.3)             73.8 (73.3 to 74.4)
=====  ======  ==============================  ==============================

The spread of ``clk`` at SS is 44.5 ps on the base and 46.1 ps on the final
drop.

The top balances the clock of the neighbours' registers to the mean, because
the port budgets of section 2 are counted from it. By the same clock report,
the registers on the port paths lie within 14.3 ps of the mean at SS and
15.5 ps at FF on the base, and within 22.2 ps and 19.0 ps on the final drop
(run 22; the sign-off's port skew check allows 41.7 ps). The two revisions
differ by 27.4 ps in ``clk`` insertion at SS and by 20.5 ps at FF, so the
balance must be set again when the revision at the top is exchanged.

3.2 Hold margin for the top
---------------------------

Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
block timed alone, so the block keeps at least +5 ps of hold at sign-off, and
its last ECO repairs hold to 7 ps. In the sign-off of run 23, on the
layouts of run 22, the worst hold is +9.6 ps on the base and +8.8 ps on the
final drop, both at FF on scan hops in both modes, between registers of the
spill and fill unit (``w_data_q`` to ``w_skid_data``) on the base and
between two staging entries of a tail bank (``data_q``) on the final drop.
Input paths whose minimum delay outside the block is taken as 0 gain
whatever delay the top adds before the pin.

4. Resets
=========

The block has the two resets in the following table. Both are asserted
asynchronously and released inside the block by two-stage synchronizers, so
the top delivers them without a timing relation to either clock.

===========  ======  ============================================================
Reset        Clock   Scope
===========  ======  ============================================================
``rst_n``    clk     the core, the AXI4 master, the lane and command ports
``hresetn``  hclk    the AHB-Lite front end and its half of the register crossing
===========  ======  ============================================================

4.1 Core reset
--------------

The AXI4 master is reset by ``rst_n``, and the AXI4 slave that it faces must
be reset together with it. The block abandons its outstanding bursts when
``rst_n`` is asserted, as the AXI4 protocol requires of both ends of one
interface, and a slave that kept running would complete an abandoned write
with the data of the next one.

While ``rst_n`` is asserted, the lane and command ports hold ready low, every
AXI4 valid and ready output is low, and register accesses are answered with
an ERROR response. The units leave reset one cycle after the core
synchronizer, and a clearing walk of 256 cycles then writes zero to every row
of the context and dedupe tables. The lane and command ports hold ready low
during the walk, and STATUS.CLEARING reads 1. The walk closes every flow and
empties the dedupe table, so the engine must open its flows and load its
dictionaries again after every core reset. Register accesses are answered
with ERROR for about six ``clk`` and four ``hclk`` cycles after ``rst_n`` is
released (*hwc: history window spill and fill controller*, section 2.3).

4.2 Fabric reset
----------------

``hresetn`` can be asserted alone at any time. The core keeps running on the
control values it holds. A register access in flight is abandoned by the
front end, and a write may still take effect as itself. A transfer whose
address phase starts at the first rising edge of ``hclk`` after ``hresetn``
rises, or later, is served, the first with wait states until the front end
is out of reset.

5. Scan
=======

The block has 16 scan chains, with the ports ``scan_in[15:0]``,
``scan_out[15:0]`` and ``scan_en`` on the south edge. Chains 0 to 14 hold
the ``clk`` registers and chain 15 the ``hclk`` registers, so no chain mixes
clocks. In the shift mode both clocks run at 100 MHz (10 ns) with ``scan_en``
high. ``scan_en`` is a static mode input: the tester changes it only while
both clocks are stopped, and holds it for at least one shift period before
the next edge. The twelve flip-flops of the six reset synchronizers are the
only ones with an asynchronous reset, and they are on no chain.

The chain lengths of run 22 are given in the following table, from
the flow's scan chain list. Since run 16 each chain is regrouped by clock
leaf after the tree, with the same flops and ends. The scan shift check
passed with these lengths on both final netlists of run 22.

==================================  =====  ======  ========
Chains                              Clock  hwc     hwc_dict
==================================  =====  ======  ========
0, 1, 3, 5, 9, 11, 13               clk    1,575   1,615
2, 4, 6, 8, 10, 12                  clk    1,575   1,616
7                                   clk    1,576   1,615
14                                  clk    1,576   1,616
15                                  hclk   168     168
All 16                                     23,795  24,400
==================================  =====  ======  ========

Every stage shifts through an inverting output, so a chain of odd length
returns its input inverted. The chains differ between the revisions, so the
test patterns are made for each revision.

6. DRAM traffic
===============

The block reaches DRAM through one AXI4 master with 256-bit data and 40-bit
addresses, and the memory NoC sees the transactions in the following table.
Every transaction uses ID 0, so the slave returns responses in order, and
every burst is INCR with 32-byte beats and never crosses a 4 KB boundary.

=========  =====  ========================================  ===================================
Kind       Dir.   Form                                      When
=========  =====  ========================================  ===================================
spill      write  one beat, strobes of one 16-byte half     every appended line
fill       read   four beats (128 bytes, eight lines),      every group of a slot's tail at
                  aligned to 128 bytes                      allocation, up to 16 per allocation
refetch    read   one beat, the 32-byte beat of the line    every slow read not served from
                                                            the tail cache
=========  =====  ========================================  ===================================

The spills set the load on the write side. The memory side sees one masked
16-byte write per appended line, one address per line, and never a full beat
or a write burst. At the block's bound of one append a cycle this is
1.2 billion writes a second carrying 19.2 GB/s, with the write channel at
half its bandwidth. A DDR5 controller whose devices have no data mask must
turn every spill into a read-modify-write of the DRAM burst. The NoC and the
controller must accept this pattern at that rate. Combining a flow's
consecutive lines into full beats and bursts is left to a later functional
change (*hwc design review*, finding R18).

At most 32 writes and 16 read bursts are outstanding. ``axi_bready`` and
``axi_rready`` are high whenever the block is out of reset. Every DRAM read
waits for the write responses of all spills accepted before it, so the write
response latency of the NoC adds to the latency of every fill and refetch.

7. Power
========

7.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on the M9 and M8 stripes of the block's mesh, as
the following table lists. The final DEF and the LEF abstract of run 22 hold
the same shapes. Every stripe is 1.6 um wide, the stripes of one net repeat
at 21.6 um, and ``VDD`` and ``VSS`` alternate at 10.8 um. The chip grid feeds
the block through the M9 stripes.

=======  =====  ==========  =======  ============================  ===========================
Net      Layer  Direction   Stripes  Centres (um)                  Extent (um)
=======  =====  ==========  =======  ============================  ===========================
``VDD``  M9     vertical    9        x = 14.96 to 187.76           y = 2.151 to 326.439
``VSS``  M9     vertical    10       x = 4.16 to 198.56            y = 2.151 to 326.439
``VDD``  M8     horizontal  15       y = 14.96 to 317.36           x = 2.16 to 204.876
``VSS``  M8     horizontal  15       y = 4.16 to 306.56            x = 2.16 to 204.876
=======  =====  ==========  =======  ============================  ===========================

7.2 IR drop
-----------

The specification allows a static drop of 3% on each rail. This budget is
shared between the block and the chip grid, because the drop inside the
block adds to the drop of the chip grid up to the block's supply pins.
Sign-off measures the block's part with ideal supplies on its M9 stripes, at
SS (0.63 V) with the power of its own workload bench run, 165.2 mW on the
base in run 23 and 172.0 mW on the final drop in run 24. The following table
gives the drop of each rail in the sign-offs of runs 23 and 24, which read
the same layouts.

=======  ================  ================
Rail     hwc               hwc_dict
=======  ================  ================
``VDD``  1.19% (7.5 mV)    1.62% (10.2 mV)
``VSS``  1.34% (8.5 mV)    1.59% (10.0 mV)
=======  ================  ================

The worst is 1.62%, on the final drop's ``VDD``. The share of the chip grid
is set from the 1.71% of run 15, which leaves 1.29% of the rail to the chip
grid. An allowance of 0.29% of that is kept, because the
block's drop rests on estimated macro power (section 8), and it covers an
error of about 17% in the block's power. The chip grid may therefore take at
most 1.0% of the rail (6.3 mV at 0.63 V) on each of ``VDD`` and ``VSS``, from
the supply to the block's M9 stripes, with the block drawing the power
above.

8. Basis of the views
=====================

The SRAM macros are the kit's fakeram models, abstracts with a typical view
only. The block's timing derates them by 10% in both directions, and their
power is what their models state. Every figure that rests on them is an
estimate and is marked so where it is given: the timing of paths through a
macro, the arcs of the block's Liberty models that pass a macro, the power
(of which the macros take 123.8 of 165.2 mW on the base, run 23, and 123.9
of 172.0 mW on the final drop, run 24) and the IR drop of section 7.2.

9. Hand-off views
=================

``make handoff LEVEL=hwc`` (or ``LEVEL=hwc_dict``) collects the views of one
level into ``build/handoff/<level>/``. The views are listed in the following
table.

===================  ===========================================================
View                 Content
===================  ===========================================================
Routed database      the final layout as an ODB database and as DEF
GDS                  the final layout with the cells' and macros' layouts
LEF abstract         outline, pins and obstructions
Liberty, SS and FF   a timing model of the block at each corner, each written
                     in a session of its own, from the functional constraints
                     without the driving cell of the clock ports ``clk`` and
                     ``hclk``
Netlist              the final netlist with the physical cells (taps and
                     fillers) and without them
SPEF, SS and FF      parasitics of the final layout at each corner
SDC                  constraints of the functional mode and the shift mode
===================  ===========================================================

One set of extraction rules serves the slow and the fast corner in this
kit, so the two SPEF files carry the same wire capacitance (393.9 pF on the
base, sign-off of run 22, and 407.0 pF on the final drop, sign-off of
run 24). A Liberty model
with several corners loaded would take the slow clock-to-output into the
fast model, which is why each corner is written alone. The clock ports' driving
cell is left out because the model would count it into every arc. The pins of both
levels are listed in *hwc pin order*, written by ``make pin-order``.

10. Revision comparison
=======================

The project's revision comparison reads the final DEFs of both revisions. It
requires the same distance units and die area, the same pin names, and for
every pin, the supply pins included, the same layers, shapes, position and
orientation, so every pin keeps its edge. CI runs it on the final layouts of
every landing (``make test``), and the release run (``make signoff``) runs it
after both levels. CI also runs it on a copy with one pin moved by one track,
where it must fail. In the release run (run 22) it passed, with die area (0 0) (207036 328590)
and 3,350 pins equal in both revisions.

The revisions differ in what the comparison does not cover: the clock
insertion delay (section 3.1) and the scan chains (section 5).
