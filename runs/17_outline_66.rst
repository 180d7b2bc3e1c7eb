==========================================================
Run 17: outline at 66% starting utilization
==========================================================

1. Run
======

The locked limits hold the die at no more than 62,800 um2. The final drop
takes 19,169 um2 of standard cells at the start of global placement (the
synthesized cells with their scan flops, and taps), and the macros take
31,505 um2. At 66% the cells need 29,044 um2 of free core, so the core is
60,549 um2, which at a side ratio of 1.6 is 194.5 x 311.3 um. In whole sites
and rows the core is 194.508 x 311.31 um (3,602 sites, 1,153 rows) and the
die 198.828 x 315.63 um, or 62,756 um2. The core origin stays at 2.16 um,
which is on the row grid and on the M4 track grid, so the macros keep the
same y places as in run 15.

The present arrangement does not fit at that width. Three arrangements were
derived below, each before it was run, and placed and routed globally on the
final drop.

2. Width budget
===============

At every height from the core's south edge to the top of the staging column
all seven macro stacks stand side by side, so the width they take is fixed.
The following table gives the budget.

==================================  ==========  ==========
Item                                Run 15      194.5 core
==================================  ==========  ==========
Core width                          202.716     194.508
Six narrow columns (16.72 um)       100.32      100.32
Staging column (33.25 um)           33.25       33.25
Left for the four strips            69.146      60.938
Four strips with rows, halo 1.08    64.80       64.80
Margin                              +4.35       -3.86
==================================  ==========  ==========

A strip with rows needs 15.3 um for the lane band (14 um of row, one halo of
1.08 um and the snap to sites) and 16.5 um for a channel (two halos). With
the present columns, widths and halos the lane band would be 11.44 um and
hold no rows.

The seven stacks cannot become six. The 16 tall macros need six columns of
three, the row channel leaves no room above the two west columns (269.86 um
of 311.31 um), and the two east pairs of columns have 58.2 to 58.7 um left
above them, enough for one staging macro (47.09 um with its gap) on each
pair. Taking the
staging column out would need 964.5 um of pair-wide stack height for the
tall, dedupe and staging macros and the row channel, against 3 x 311.31 =
933.9 um in three pairs of columns, before any north strip. Moving the
staging macros north-east therefore gives no width to the lane band or the
channels at this height, and it was not tried. Every arrangement keeps seven
stacks and four strips, and differs in which strip goes without rows or in
the halo.

3. Lane band tracks
===================

The lane band carries the 2,480 west-edge pins of the eight lanes (310 each,
on M4 and M6) into the lane registers and from there to the tail banks. The
following figures were counted in the placed final drop of run 15, whose
lane band was 19.646 um wide.

=================================================  ======
Nets in the placed final drop of run 15            Count
=================================================  ======
With a pin in the lane band                        25,269
Leaving east past the first column                 3,398
Ending on the first column's pins                  465
Most crossing one horizontal cut of the band       1,458
=================================================  ======

The nets that leave east cross 252 um of the first column on M6 alone, the
row channel of 17.28 um on M2, M4 and M6, and the north strip above the west
columns. At the new height that strip is 41.45 um instead of 54.4 um, while
978 of the crossing nets left that way in run 15. The following table gives
the tracks on M2 to M7, with the power straps (M5 and M6 pairs at 5.4 um,
M7 at 21.6 um) and one M2 track a row taken off.

=================================  =========  =========  =========
East-west tracks, east band edge   M2         M4         M6
=================================  =========  =========  =========
Over the first column (252 um)     0          0          3,401
Row channel (17.28 um)             384        360        233
North strip (41.45 um)             921        863        559
=================================  =========  =========  =========

In all 6,721 tracks meet 3,863 nets (57%). The scarce direction is north to
south inside the band. The following table gives the vertical tracks against
the 1,458 nets of the worst cut. Over the first column M5 and M7 are free and
add 582 tracks next to the band.

=================  ======  ======  ======  =========  ====================
Lane band (um)     M3      M5      M7      In band    With the first column
=================  ======  ======  ======  =========  ====================
19.646             545     382     298     1,225      1,807 (81% used)
15.038             417     292     228     937        1,519 (96% used)
=================  ======  ======  ======  =========  ====================

This agrees with the first floorplan run, where a band of 15.33 um was
marginal and one of 19.65 um routed.

4. Arrangements
===============

Every arrangement has the core and die of section 1 and a new pin file,
written by ``make pin-placement`` from the base revision at its own
floorplan, because the pins of run 15 lie outside the smaller die. In each,
every macro keeps its pins toward the strip it faced before, every strip
with rows has rows of at least 14 um, and every channel is at least 4 um
wide. Row area is the area of the row pieces of at least 14 um after the
halos, computed from the macro places before the runs. The following table
gives the three.

===========  ==============  ======  =========  =======  =======  =======  ========  ========
Arrangement  Strips with     Halo x  Lane band  Tail     Context  Staging  Row area  Start on
             rows            (um)    (um)       (um)     (um)     (um)     (um2)     rows
===========  ==============  ======  =========  =======  =======  =======  ========  ========
A            lane, tail,     1.08    19.646     16.50    8.292    16.50    25,266    75.9%
             staging
B            all four        0.54    15.038     15.30    15.30    15.30    27,868    68.8%
C            lane, tail,     1.08    19.646     16.50    16.50    8.292    25,660    74.7%
             context
===========  ==============  ======  =========  =======  =======  =======  ========  ========

Every arrangement starts at 66.0% of the free core (29,047 um2). In run 15
the rows held 31,997 um2, and the final drop started at 59.9% of them.

4.1 Arrangement A, context channel of wires
-------------------------------------------

The lane band keeps the width that routed at the present outline, and the
tail and staging channels keep their rows. The context channel narrows to
8.292 um of wires, which is above the least channel of 4 um. In run 15 that
channel held 1,771 um2 of cells, mostly spill and fill and context table
registers, which must move to the north strip (58.2 um above the context
columns). Each macro keeps its pins facing its strip as before. The changed
lines are:

::

   set ::env(CORE_AREA)     {2.16 2.16 196.668 313.47}
   set ::env(DIE_AREA)      {0 0 198.828 315.63}
   set channel_width {
     tail    16.50
     context 8.292
     staging 16.50
   }

The risk is the context read paths (run 12 found them the longest), which
now reach the north strip over up to 250 um, and rows filled to 76% at the
start.

4.2 Arrangement B, all strips with rows at a halo of 0.54 um
------------------------------------------------------------

With a halo of 0.54 um beside the macros, a channel holds rows of 14 um
from 15.19 um on and the lane band from 14.6 um on, so all four strips fit
with 0.77 um to spare. The channels take 15.3 um and the lane band the rest,
15.038 um (rows of 14.45 um). The halo in y stays at 1.08 um. The macro pins
are on M4 and the cells have shapes on M1 and M2 only, so the pins stay
reachable. The changed
lines are:

::

   set ::env(CORE_AREA)     {2.16 2.16 196.668 313.47}
   set ::env(DIE_AREA)      {0 0 198.828 315.63}
   set channel_width {
     tail    15.30
     context 15.30
     staging 15.30
   }
   set ::env(MACRO_ROWS_HALO_X)  0.54

It has the most rows of the three, and the narrowest lane band, which is
near its track limit (section 3).

4.3 Arrangement C, staging channel of wires
-------------------------------------------

The staging column is 188.06 um tall, so a pocket of rows of 33.25 x 123 um
lies above it next to the AXI4 pins of the east edge, and a channel of wires
beside the column opens into it. The staging channel narrows to 8.292 um,
and the staging and dedupe registers (2,429 um2 in run 15) must move into
the pocket and the north strip. The lane band and the other two channels are as
in A. The changed lines are:

::

   set ::env(CORE_AREA)     {2.16 2.16 196.668 313.47}
   set ::env(DIE_AREA)      {0 0 198.828 315.63}
   set channel_width {
     tail    16.50
     context 16.50
     staging 8.292
   }

The staging macros have 521 signal pins each at a pitch of 0.09 um, so 2,084
pins and the 823 of the sixth column's macros leave into 8.3 um of wires
and over the staging column on M5 and M7.

5. Results
==========

Each arrangement was floorplanned, placed and routed globally by the
router's probe on the final drop, at three threads and with its own pin
file. The following table gives the results. Start is the share of the free
core at the start of global placement, WNS and TNS are the placed timing at
the slow corner with ideal clocks, overflow counts gcell edges over capacity
after global routing, and the forecast is the router's count of violations
that a first detailed route would leave. The row marked "A, C's pins" is
arrangement A run again with the pin file of C, to tell the effect of the
arrangement from that of the pins.

=============  ==========  ===========  ======  ========  ========  ========  ========  ==================
Attempt        Level       Strips with  Start   WNS (ps)  TNS (ns)  Overflow  Foreseen  Router's verdict
                           rows
=============  ==========  ===========  ======  ========  ========  ========  ========  ==================
A              hwc_dict    lane, tail,  65.8%   +21.8     0         20        289,295   will not route
                           staging
B              hwc_dict    all four     65.9%   +27.4     0         36        207,967   will not route
C              hwc_dict    lane, tail,  65.8%   -17.4     -0.18     0         62,147    will route
                           context
C              hwc         lane, tail,  62.3%   -22.0     -1.04     8         185,056   may not route
                           context
A, C's pins    hwc_dict    as A         65.8%   +24.1     0         19        264,694   will not route
=============  ==========  ===========  ======  ========  ========  ========  ========  ==================

Every outline is the core of 194.508 x 311.31 um. A, B and C on the final
drop and C on the base passed the floorplan checks (orientation, pin
channels, macro spacing, rows of 14 um, keep-outs, taps, pin sides, lane and
AXI4 order, scan swap and chains). After placement the cells took 72.0 to
72.2% of the free core on the final drop and 68.6% on the base. A second run
of C on the final drop gave the same figures. The placement's target density
went from the starting utilization (0.70 to 0.77) to 0.99 in every attempt,
as the routability aim spread the cells.

The following table gives the forecast by region of the floorplan. The
regions are those of the probe, so the gcells on the first column's pin
edge fall outside the lane band.

=============  =========  =========  =========  =========  ===========
Region         A          B          C          C, hwc     A, C's pins
=============  =========  =========  =========  =========  ===========
Lane band      101,255    97,205     15,546     69,607     105,865
Tail channel   28,508     14,578     3,228      10,095     26,104
Context ch.    64         26,357     15,555     52,684     111
Staging ch.    42,886     13,839     810        2,074      31,649
North strip    35,463     25,311     11,803     20,856     33,319
=============  =========  =========  =========  =========  ===========

The probe's lines for C on the final drop, and for C on the base:

::

   hwc_dict  [WARNING GRT-9012] 33% of the die asks for more than detailed routing can
             fill, up to 142% near (21.7, 190.4) um. With 7737 tracks over 115% and 0 gcell
             edges short of free tracks (0.1 tracks a crowded gcell), most such dies close.
             [INFO GRT-9041] The design will route. A first detailed routing leaves 62147
             violations among 146130 nets, 1.3 a net where they lie

   hwc       [WARNING GRT-9012] 35% of the die asks for more than detailed routing can
             fill, up to 146% near (21.7, 148.2) um. With 12923 tracks over 115% and 8 gcell
             edges short of free tracks (0.2 tracks a crowded gcell), most such dies close.
             [WARNING GRT-9042] The design may not route: nearly half of such dies stayed
             open, the others took long. A first detailed routing leaves 185056 violations
             among 138730 nets, 4.3 a net where they lie

The arrangements are shown below after placement, in the order A, B, C.

.. image:: 17_A.png
   :width: 160

.. image:: 17_B.png
   :width: 160

.. image:: 17_C.png
   :width: 160

6. Limits
=========

In every attempt the crowding peaks on the first column's pin edge in
front of tail bank 1 (x 21.7 um, or 17.1 um in B, and y 105 to 192 um),
where the wires from the lane band turn into the bank's pins on M4 and the
lane band's own north to south traffic runs beside them. Section 3 puts that
traffic at 81% of the vertical tracks at a band of 19.646 um.

Arrangement A is limited by density. The context channel has no rows, so
its cells are placed elsewhere, and the staging channel (42,886 foreseen),
the north strip and the lane band all crowd more than in C. With C's pin
file A still overflows on 19 gcell edges and foresees 264,694, so the
pins are not the cause.

Arrangement B is limited by the lane band. At 15.038 um it has 96% of its
vertical tracks in use, and it overflows on 36 gcell edges in the band and
on the first column's pin edge, though it has the most rows.

Arrangement C places and routes the final drop with no overflow, and the
router expects it to route, at 1.3 violations a net against a bound of 4.
The forecast is still nine times that of trial I of the first floorplan run
(6,851, the present outline on an older netlist). The base overflows on 8
gcell edges, each by one track, all on the first column's pin edge at x
21.66 to 22.23 um and y 146.5 to 163.0 um, so C is not yet an outline for
both levels. Its placed
timing is within the goal on both levels. The worst paths of the final
drop are in the slot directory (580 ps of logic) and from ``axi_wready``
into the write data registers 215 um away. Those of the base run from
``axi_awready`` into the AW skid registers of the spill and fill unit,
184 um away, because the spill and fill registers now sit in the pocket
above the staging column, while the AW pins are at the south end of the
east edge.

7. Settings and reading
=======================

The flow's settings stay at the present outline. The changes of each
attempt are given in section 4, and each attempt's pin file was written by
``make pin-placement`` at its own floorplan.

The derivations were read against the specification while the runs went on,
so not before them. The reading found the following.

- A staging macro (33.25 um wide) fits only over a back-to-back pair of
  narrow columns (33.44 um), so the space above the four 3-macro columns
  takes two staging macros, not four. The height sum still shows that seven
  stacks cannot become six, but not that the seventh must be 33.25 um wide:
  with two tall macros in each of columns 5 and 6, three staging macros over
  that pair, one over columns 3 and 4 and the four dedupe macros as a
  seventh column of 16.72 um, 16.53 um of width returns, at the price of
  almost all of the north strip east of the tail columns. That arrangement
  was not derived further or run.
- The text takes one M2 track a row off, while the figures take one and a
  half (384 and 921 tracks). The figures are the more cautious.
- The specification's grid has no M7 straps at 21.6 um, so the M7 deduction
  is cautious too.
- B's snap allowances are smaller than those of run 15 (0.06 and 0.11 um
  against 0.22 and 0.34 um), and under run 15's allowances B is 0.08 um too
  wide. Its lane band is narrower than the 15.33 um that the first floorplan
  run found marginal.
- A's wire-only context channel faces 1,602 macro pins against about 520
  vertical tracks of its own and about 1,160 over the two columns beside it,
  and C's faces about 2,700 pins below the top of the staging column against
  at most about 2,250 tracks, most of them reachable only over the staging
  macro. The reading put A first and C last for global routing. The runs
  found the opposite (section 5): A overflowed and C did not on the final
  drop, because the crowding lies at the first column's pin edge and in the
  lane band, not in the wire-only channels.

8. Unchecked
============

The derivations were not read against the specification before the runs
(section 7). No attempt was routed in detail, and no clock tree was built, so
hold and the timing after routing are unknown. The probe's figures are
the router's forecast. No congestion picture was made, because the flow
makes pictures of the floorplan and placement alone, and the pictures show
the power grid over the cells. The pin order document and its check still
describe the pins of run 15, so the pin order check fails until the
document is written again from a routed layout of the new outline. The
utilization check after placement allows the placement density plus 10
points (70%), and the final drop ended at 72%, which stays open only because
the utilization item is pending. The specification's floorplan section
still gives the outline of run 15.
