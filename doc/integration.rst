==========================================================
hwc integration notes
==========================================================

1. Block
========

``hwc`` is a hard block with one outline, pin placement and power grid for
both revisions, so the base and the final drop can be exchanged at the top
without a change of floorplan. The block is delivered as a routed database,
GDS, LEF, Liberty for the slow and fast corners, the final netlist, SPEF and
the SDC of each mode.

2. Neighbours and pins
======================

The pins are placed by interface, as the following table lists. The pin
order files of the two neighbours are written from the final DEF by
``make pin-order`` and give every pin's edge, layer and position.

==============  =====================  ============================================
Edge            Interface              Order
==============  =====================  ============================================
west            match lanes            lane 0 at the south end, lane 7 at the north
north, west     command port
north, middle   clocks and resets      ``clk``, ``rst_n``, ``hclk``, ``hresetn``
north, east     AHB-Lite slave
east            AXI4 master            channels AW, W, B, AR, R from south to north
south           scan
==============  =====================  ============================================

The match engines sit to the west and the memory NoC to the east. Every lane
input is registered at the pin, and every lane output comes from a flip-flop,
so the lane budgets of 300 ps in and 330 ps out leave the rest of the cycle
to the neighbour's wiring.

3. Clocks and resets
====================

``clk`` is the DDR5-4800 controller's half-rate clock at 1.2 GHz, and
``hclk`` the 400 MHz fabric clock, asynchronous to it. Both enter at the
north middle. The resets are asserted asynchronously and released inside the
block by two-stage synchronizers.

The AXI4 slave must be reset together with ``rst_n``. The block abandons its
outstanding bursts when ``rst_n`` is asserted, as the AXI4 protocol requires
of both ends of one interface, and a slave that kept running would complete
an abandoned write burst with the data of the next one. While ``rst_n`` is
asserted and during the clearing walk of 256 cycles that follows it, the lane
and command ports hold ready low.

``hresetn`` can be asserted alone at any time. The core keeps running on its
control values, and a register access in flight is abandoned.

4. Power
========

The supply pins are on the M8 and M9 mesh. The IR drop limit of 3% of each
rail applies to the block alone and is judged with the block's pins as the
feed points, so the top's own drop comes on top of it.
