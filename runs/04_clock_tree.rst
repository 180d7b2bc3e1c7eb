==========================================================
Run 04: clock trees and the macro clock offset
==========================================================

1. Run
======

The clock tree stage was built on the placements of run 03 (RTL commit
74933f4, 16 slots) and then run on both levels at 4 threads each. The trees
for ``clk`` and ``hclk`` start at the clock pins in the middle of the north
edge, are priced on M5 and are bounded to a skew of 30 ps. The 24 macro clock
pins are taken off ``clk`` before the tree is built and hung on the register
tree afterwards, aimed 30 ps ahead of the mean register latency. The
functional constraints are then read again with the tree in place, so that
the port budgets count from the mean arrival, and setup and hold are repaired
at the slow and fast corners with SLVT cells barred.

The tree builder reported the following for the base.

::

   Clock net "clk" has 16258 sinks.
   Created 1219 clock buffers.
   Latency 364.4 - 381.6 ps, skew 17.2 ps, largest slew at a register 35.7 ps
   Clock net "hclk" has 160 sinks.
   Latency 174.0 - 174.6 ps, skew 0.6 ps, largest slew at a register 20.7 ps

2. Macro clock hook-up
======================

The first attempt connected each macro clock pin straight to the tree net
whose latency lay nearest the target, within 60 um of the pin. The pin load
and up to 60 um of wire then sat on leaf nets that also clock registers. The
registers on those leaves came up to 106 ps after the mean, the spread at the slow
corner grew to 119 ps, and a port register lay 100 ps from the mean, against
a sign-off bar of 41.7 ps (5% of 833 ps). The macros themselves missed the
target by up to 64 ps, some of them arriving after the registers.

Each macro now gets a buffer of its own beside its clock pin, driven from a
tree net one buffer delay ahead of the target. The delay from that net to the
macro pin is then measured, and the buffer moves to another net where the
macro misses the target by more than 5 ps, for up to three passes. The
following table gives the base at the slow corner after setup and hold
repair for the three versions.

======================  ===========  ==============  =================  ================================
Hook-up                 Spread (ps)  Port off (ps)   Macro offset (ps)  Hold buffers (macro/scan/other)
======================  ===========  ==============  =================  ================================
tree net, one pick      119.1        100.4           +34 to -25         7,769 (not sorted)
own buffer, one pass    54.1         40.2            -3 to -79          3,787 (600 / 2,808 / 379)
own buffer, 3 passes    39.7         25.5            -25 to -59         3,602 (411 / 2,805 / 386)
======================  ===========  ==============  =================  ================================

The offset is the macro latency less the register mean, so a negative value
is early. With the last version the macro inputs take 411 hold buffers on
the base and 400 on the final drop, where about 7,000 were foreseen without
the offset. Most of the remaining hold buffers sit on the scan inputs, where
a chain hop joins two flops on different leaves of the tree.

3. Results
==========

The following table gives both levels after the stage on the placements of
run 03. Latencies are means over the registers, midway between early and
late, and the port offset is the largest distance of a register on a path of
the lane, command, AXI4 or AHB-Lite ports from that mean.

===============================  ============  ============
Figure                           hwc           hwc_dict
===============================  ============  ============
Insertion delay, clk, slow       369.9 ps      365.6 ps
Insertion delay, clk, fast       227.8 ps      224.5 ps
Register spread, clk, slow       39.7 ps       24.3 ps
Port offset, slow / fast         25.5 / 20.2   16.6 / 10.3
Insertion delay, hclk, slow      171.8 ps      129.4 ps
Hold buffers                     3,602         3,120
WNS, setup                       -316.7 ps     -295.7 ps
TNS, setup                       -1,811 ns     -1,839 ns
Worst hold                       +1.2 ps       +1.3 ps
SLVT share                       1.5%          1.5%
Stage time, 4 threads            2.5 min       2.5 min
===============================  ============  ============

The worst setup path of both levels runs from ``scan_en`` to the ``hclk``
registers of the AHB-Lite slave (``u_ahb_regs.h_req``). Its input delay of
334 ps counts from a reference register that the tree clocks at about
400 ps, and the set_max_delay of 833 ps to ``hclk`` ignores only the capture
latency, so the path misses by about 310 ps before the 350 ps buffer tree of
``scan_en`` is counted. The next worst ends are the clock gate enables
(``u_gate.u_icg``), whose clock arrives 190 ps before the registers, and the
RTL paths of run 03 into the context macros and ``u_slot_dir.l1_err_q``.

4. Unchecked
============

The latencies here come from placement estimates. After routing and
extraction (run 05) the mean latency of ``clk`` is 373 ps at the slow corner,
the port offset 38.6 ps against the bar of 41.7 ps, and the macros lie 17 to
67 ps ahead of the register mean. The ``scan_en`` paths are a matter of the
constraints and were not changed.
