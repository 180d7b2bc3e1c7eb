==========================================================
Run 08: macro clock buffers at their taps
==========================================================

1. Run
======

The routed trial layouts of run 06, section 4 (RTL commit defeaa1, pins of
run 03, 0.288 um between stacked macros), put the port registers of the base
47.0 ps from the mean clock arrival at the slow corner, over the sign-off bar
of 41.7 ps. The clock tree, route and final stages were run again on the same
placements with a changed macro hook-up, both levels side by side at 4
threads each.

2. Diagnosis
============

The latest registers of the final drop all hang on eight leaves below the
tree net ``clknet_5_0_0_clk``. That net also fed four macro buffers, each
placed beside its macro and driving up to 60 um of wire from the net, so the
whole branch below it came late.

::

   clknet_leaf_101_clk(45 pins) <- clknet_7_0__f_clk <- clknet_6_0_0_clk
     <- clknet_5_0_0_clk(10 pins, 4 macro buffers) <- ...

3. Fix
======

A macro buffer now stands at the driver of its tap, so the tap net takes one
more input and no wire, and the buffer drives the wire to the macro. Taps are
tree nets that clock no register, one macro to a net, within 80 um of the
macro pin. The first pick estimates the buffer at 15 ps plus 0.25 ps/um of
wire, and each correction pass replaces the estimate by the measured delay.

Two other cures were tried and dropped. Trunk taps with the buffer still
beside the macro spread the macros from 157 ps early to 40 ps late, because
too few taps lay within reach. The router's own repair of the routed tree
cut the register spread from 85 to 54 ps, but moved every register 64 ps
later and left hold 14 ps short.

4. Results
==========

The following table compares the routed layouts before and after the fix,
at the slow corner unless noted. All offset is the worst distance of any
register from the mean, port offset that of a register on a lane, command,
AXI4 or AHB-Lite path.

=============================  ====================  ====================
Figure                         hwc, before / after   hwc_dict, before / after
=============================  ====================  ====================
Port offset                    47.0 / 19.8 ps        39.0 / 20.7 ps
All offset                     65.6 / 40.6 ps        39.0 / 42.0 ps
Macro offset                   -88..-6 / -80..-25    -107..+2 / -84..+3
Hold buffers at macros         973 / 670             1,062 / 1,643
Hold buffers, all              8,438 / 9,089         7,554 / 7,885
WNS, setup                     -285.0 / -287.8 ps    -289.4 / -300.4 ps
TNS, setup                     -1,109 / -1,181 ns    -1,397 / -1,359 ns
Worst hold                     +2.9 / +6.9 ps        +0.3 / +0.05 ps
Router violations              0 / 0                 0 / 0
Route stage                    50.4 / 14.1 min       12.5 / 4.9 min
=============================  ====================  ====================

The port offsets now sit at half the bar on both levels. On the final drop
one macro still arrives 3 ps after the register mean, and its inputs take
most of the 1,643 macro hold buffers.

5. Unchecked
============

Every register is a port register if sign-off counts the paths from
``scan_en``, and the all offset of 40.6 and 42.0 ps then meets the bar of
41.7 ps narrowly or not at all. The late branch of the final drop comes from
routing, not from a macro. A trial with the clock routed on M5 to M7 only was
stopped to free the threads for the runs on the new RTL.
