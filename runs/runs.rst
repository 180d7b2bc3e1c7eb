==========================================================
hwc runs
==========================================================

1. Runs
=======

Every run that decided something is listed in the following table. Times are
at the slow corner after detailed placement, with ideal clocks. Hold is not
judged before the clock tree, and no run reached detailed routing, so the
router's forecast of violations stands in place of a DRC count. Area is the
standard-cell area with taps after placement.

=======  ========  ==================  ===========  ========  ==========  =====  ========  =========  ==========
Record   Level     Outline (um)        Stage        WNS (ps)  TNS (ns)    Hold   Overflow  Foreseen   Area (um2)
=======  ========  ==================  ===========  ========  ==========  =====  ========  =========  ==========
01       both      none                synthesis    -167      n/a         n/a    n/a       n/a        n/a
02 A     hwc_dict  182.36 x 291.87     global rte   -3,971    -7,704      n/a    7,375     no count   16,111
02 B     hwc_dict  182.36 x 291.87     global rte   -922      -4,456      n/a    556       611,594    16,040
02 C     hwc_dict  182.36 x 291.87     global rte   -481      -2,074      n/a    2,461     685,140    16,116
02 D     hwc_dict  198.40 x 317.52     global rte   -404      -1,141      n/a    9         42,544     16,489
02 D     hwc       198.40 x 317.52     global rte   -473      -3,233      n/a    12        105,859    16,169
02 G     hwc       198.40 x 317.52     global rte   -445      -2,148      n/a    32        139,276    n/a
02 H     hwc       207.04 x 331.29     global rte   -456      -3,389      n/a    0         4,867      n/a
02 I     hwc       202.72 x 324.27     global rte   -458      -3,690      n/a    0         6,851      16,193
03       hwc_dict  198.40 x 317.52     global rte   -358      -1,270      n/a    12        12,640     16,519
03       hwc_dict  198.40 x 317.52     global rte   -496      -2,790      n/a    5         11,252     16,762
03       hwc       202.72 x 324.27     global rte   -458      -3,690      n/a    0         6,851      16,193
03       hwc_dict  202.72 x 324.27     global rte   -437      -3,111      n/a    0         6,026      16,828
04       hwc       202.72 x 324.27     clock tree   -317      -1,811      +1.2   n/a       n/a        16,299
04       hwc_dict  202.72 x 324.27     clock tree   -296      -1,839      +1.3   n/a       n/a        16,806
05       hwc       202.72 x 324.27     routed       -302      -1,536      +1.5   0         23         16,784
05       hwc_dict  202.72 x 324.27     routed       -284      -1,458      +1.0   0         23         17,350
05 gap   hwc       202.72 x 324.27     routed       n/a       n/a         n/a    0         0          16,778
05       hwc       202.72 x 324.27     global rte   -321      -1,778      +0.6   25        108,241    15,939
05       hwc_dict  202.72 x 324.27     global rte   -297      -2,096      +0.5   16        n/a        16,812
06       hwc       202.72 x 324.27     placement    -335      -3,491      n/a    0         9,257      16,084
07       hwc       202.72 x 324.27     routed       -298      n/a         +1.3   0         25         n/a
07       hwc       202.72 x 324.27     routed       -318      -515        +1.0   0         20         n/a
08       hwc       202.72 x 324.27     routed       -288      -1,181      +6.9   0         0          16,697
08       hwc_dict  202.72 x 324.27     routed       -300      -1,359      +0.1   0         0          17,193
09       hwc       202.72 x 324.27     routed       -302      -452        +1.3   0         21         19,638
09       hwc_dict  202.72 x 324.27     global rte   -380      -1,399      +0.0   3         119,980    19,914
10       hwc       202.72 x 324.27     sign-off     -156      -71         -6.1   n/a       21         19,370
11       hwc       202.72 x 324.27     global rte   +7.1      0           +3.4   20        n/a        20,535
11       hwc_dict  202.72 x 324.27     global rte   +0.4      0           +0.7   17        n/a        21,526
11 B     hwc       202.72 x 324.27     global rte   +0.1      0           +3.8   25        n/a        20,724
11 B     hwc_dict  202.72 x 324.27     global rte   +0.4      0           +2.9   20        n/a        21,460
12       hwc       202.72 x 324.27     routed       -207      -4.3        +2.8   0         0          21,289
12       hwc_dict  202.72 x 324.27     routed       -207      -3.7        +0.8   0         0          22,377
12 ECO   hwc       202.72 x 324.27     ECO          +3.9      0           +10.1  0         0          n/a
12 ECO   hwc_dict  202.72 x 324.27     ECO          +0.8      0           +10.0  0         0          n/a
13       hwc       202.72 x 324.27     routed       -37.5     -1.9        +6.7   0         0          n/a
13       hwc_dict  202.72 x 324.27     routed       -104.8    -2.7        +1.1   0         0          n/a
13 ECO   hwc       202.72 x 324.27     ECO          -5.2      0           +10.3  0         0          n/a
13 ECO   hwc_dict  202.72 x 324.27     ECO          -2.2      0           +10.1  0         0          n/a
13 RC    hwc       202.72 x 324.27     last ECO     +0.6      0           +3.9   0         0          21,603
13 RC    hwc_dict  202.72 x 324.27     last ECO     +1.2      0           +2.1   0         0          22,544
14 RC    hwc_dict  202.72 x 324.27     last ECO     +4.5      0           +2.0   0         0          22,542
14 T1    hwc       202.72 x 324.27     placement    +27.8     0           n/a    n/a       n/a        n/a
14 T1    hwc_dict  202.72 x 324.27     placement    +29.0     0           n/a    n/a       n/a        n/a
14 T1    hwc       202.72 x 324.27     last ECO     -10.5     -0.02       +3.9   0         0          21,313
14 T1    hwc_dict  202.72 x 324.27     last ECO     +2.3      0           +3.8   0         0          22,394
14 T2    hwc       202.72 x 324.27     placement    +26.2     0           n/a    n/a       n/a        n/a
14 T2    hwc_dict  202.72 x 324.27     placement    +31.5     0           n/a    n/a       n/a        n/a
14 T2    hwc       202.72 x 324.27     last ECO     -0.5      -0.00       +3.3   0         0          21,283
14 T2    hwc_dict  202.72 x 324.27     last ECO     +6.3      0           +7.7   0         0          22,508
15       hwc       202.72 x 324.27     placement    +44.5     0           n/a    n/a       n/a        n/a
15       hwc_dict  202.72 x 324.27     placement    +34.3     0           n/a    n/a       n/a        n/a
15       hwc       202.72 x 324.27     global rte   -10.3     -0.31       +10.2  0         n/a        n/a
15       hwc_dict  202.72 x 324.27     global rte   +9.8      0           +10.0  0         n/a        n/a
15       hwc       202.72 x 324.27     routed       -55.7     -0.66       +0.5   0         0          n/a
15       hwc_dict  202.72 x 324.27     routed       -121.2    -1.30       +4.1   0         0          n/a
15 RC    hwc       202.72 x 324.27     last ECO     +5.9      0           +0.6   0         0          21,529
15 RC    hwc_dict  202.72 x 324.27     last ECO     +17.1     0           +8.6   0         0          22,481
16 A     hwc       202.72 x 324.27     global rte   -11.8     -0.03       +10.5  0         n/a        n/a
16 A     hwc_dict  202.72 x 324.27     global rte   +0.3      0           +10.0  0         n/a        n/a
16 A     hwc       202.72 x 324.27     routed       -29.6     -0.07       +1.2   0         0          n/a
16 A     hwc_dict  202.72 x 324.27     routed       +3.0      0           +8.8   0         0          n/a
16 A RC  hwc       202.72 x 324.27     last ECO     +2.1      0           +8.2   0         0          21,211
16 A RC  hwc_dict  202.72 x 324.27     last ECO     +13.7     0           +9.4   0         0          22,050
16       hwc       202.72 x 324.27     global rte   +12.0     0           +11.1  0         n/a        n/a
16       hwc_dict  202.72 x 324.27     global rte   +0.9      0           +10.0  0         n/a        n/a
16       hwc       202.72 x 324.27     routed       -112.6    -1.97       +2.1   0         0          n/a
16       hwc_dict  202.72 x 324.27     routed       -5.4      -0.01       +4.3   0         0          n/a
16 RC    hwc       202.72 x 324.27     last ECO     +16.5     0           +11.2  0         0          20,654
16 RC    hwc_dict  202.72 x 324.27     last ECO     +2.9      0           +9.7   0         0          21,819
17 A     hwc_dict  194.51 x 311.31     placement    +21.8     0           n/a    20        289,295    n/a
17 B     hwc_dict  194.51 x 311.31     placement    +27.4     0           n/a    36        207,967    n/a
17 C     hwc_dict  194.51 x 311.31     placement    -17.4     -0.18       n/a    0         62,147     n/a
17 C     hwc       194.51 x 311.31     placement    -22.0     -1.04       n/a    8         185,056    n/a
19 E1    hwc       202.72 x 324.27     routed       +8.5      0           +6.1   0         0          n/a
19 E1    hwc       202.72 x 324.27     last ECO     +2.4      0           +11.2  0         0          n/a
19 E1b   hwc       202.72 x 324.27     last ECO     +12.5     0           +11.2  0         0          n/a
19 E2    hwc       202.72 x 324.27     routed       +23.2     0           +9.5   0         0          n/a
19 E2    hwc       202.72 x 324.27     last ECO     +24.6     0           +11.1  0         0          n/a
19 E1    hwc_dict  202.72 x 324.27     routed       -41.6     -0.59       +7.4   0         0          n/a
19 E1    hwc_dict  202.72 x 324.27     last ECO     +3.2      0           +9.7   0         0          n/a
19 E2    hwc_dict  202.72 x 324.27     routed       -39.6     -0.70       +5.4   0         0          n/a
19 E2    hwc_dict  202.72 x 324.27     last ECO     +2.3      0           +9.7   0         0          n/a
19 E4    hwc_dict  202.72 x 324.27     last ECO     +9.0      0           +9.7   0         0          n/a
19 E5    hwc       202.72 x 324.27     last ECO     +24.6     0           +11.1  0         0          20,644
19 E5    hwc_dict  202.72 x 324.27     last ECO     +9.9      0           +9.7   0         0          21,732
22       hwc       202.72 x 324.27     placement    +39.9     0           n/a    n/a       n/a        n/a
22       hwc_dict  202.72 x 324.27     placement    +29.0     0           n/a    n/a       n/a        n/a
22       hwc       202.72 x 324.27     global rte   +5.3      0           +10.0  0         n/a        n/a
22       hwc_dict  202.72 x 324.27     global rte   +6.7      0           +10.1  0         n/a        n/a
22       hwc       202.72 x 324.27     routed       +17.1     0           +2.9   0         0          n/a
22       hwc_dict  202.72 x 324.27     routed       +9.3      0           +10.7  0         0          n/a
22       hwc       202.72 x 324.27     last ECO     +22.0     0           +9.6   0         0          n/a
22       hwc_dict  202.72 x 324.27     last ECO     +13.1     0           +8.7   0         0          n/a
=======  ========  ==================  ===========  ========  ==========  =====  ========  =========  ==========

The WNS of record 01 is synthesis's own estimate of the layout. From the
clock tree on, WNS and TNS are taken at the slow corner with propagated
clocks, hold is the worst over the slow and fast corners, and the rows of
records 04 and 05 that reached routing give the router's count of violations
left in place of the forecast. Area is then the cell area with taps, clock
tree and hold buffers, without fillers. The routed rows of record 05 and the
gap trial rest on the RTL of run 03. The two rows of record 05 at global
route are the current RTL and pins, which overflow. Their timing is that of
the clock tree stage, and the forecast that of the placement probe. The row
of record 06 is the current RTL with the pins of run 03, which the router
foresees to route. The timing of the gap trial was read before the
extraction reached the timer and is left out. The row of record 07 is the
first CI trial on a clean checkout of commit 5b029e3, with the committed pin
file, and the second row the same flow on commit f0c3e91, whose RTL has the
register stages of commits 372835f and ccfe75b.

The rows of record 08 are the trial floorplan of record 06 with the macro
hook-up of record 08. The rows of record 09 are RTL commit ccfe75b with the
register stages and the committed pin file. The final drop there stopped at
global route, and its timing is that of the clock tree stage and its forecast
that of the placement probe.

The row of record 10 is the whole sign-off run on the routed base of record
09, with ``scan_en`` held low in the functional mode. Its timing is
sign-off's own at SS (setup) and FF (hold), and its marker count that of the
sign-off routing check.

The rows of record 11 are commit 79814be with the second round of register
stages. Their timing is that of the clock tree stage, with estimated
parasitics, and the rows marked B the trial with the first column's pin edge
on a router cell boundary, which was not kept.

The rows of record 12 are the same RTL with the row channel past the first
tail column, routed, and the rows marked ECO their final databases after the
timing ECO on the routed wires. Timing is the flow's, with extracted
parasitics.

The rows of record 13 are the same RTL with ``scan_en`` free in the layout
sessions. The rows marked ECO are the routed-wire ECO, timed on the router's
own extraction, and the rows marked RC the final layouts after the last ECO,
timed on OpenRCX parasitics as sign-off extracts them.

The row of record 14 RC is the final drop after the last ECO with the port
buffer sizing, timed as the flow's final timing (one corner a session); the
base's final layout is unchanged from record 13. The rows marked T1 and T2
are the placement trials, with the switches of commit fc9f6e9 on: T1 with
setup repair at placement, T2 with the port buffers at their pins as well.
Their placement rows carry the placed timing, and their last rows the final
timing.

Record 15 is the flow with both placement steps on and the read data
register of the spill and fill unit loaded in every cycle. Its global route
rows give the timing on the global router's wires, and its RC rows the final
timing, read one corner a session.

Record 16 A is the flow with each scan chain regrouped by clock leaf after
the tree and the last ECO's hold margin at 7 ps, and record 16 adds clock
trees of LVT buffers. Both start from the placement of record 15. Their
global route rows give the timing on the global router's wires, and their
RC rows the final timing, one corner a session. The rows of record 17 are
the three arrangements at the 66% outline, placed with ideal clocks, with
the overflow and forecast of the router's probe.

The rows of record 19 are trials on the flow of run 16 with one setting
changed each (long macro nets held to M4 to M7, the ECOs' setup aims). Their
routed rows give the timing on the router's own extraction after detailed
routing, where hold is the router's reading on the routed wires before the
route stage's own hold repair, and their last ECO rows the final timing,
one corner a session. TNS was not read where it shows n/a.

Record 18, the release run, rebuilt record 16's layouts byte for byte and
adds no row. The flow's defaults since record 19 are those of its trial E5.
Records 20 and 21, the release runs of commit 253b215, rebuilt E5's
layouts byte for byte and add no row; run 21 signed both levels off with
SIGNOFF OPEN on the die area goal alone.

The rows of record 22 are the release run of commit 587d5b3, with the
repaired RTL on the flow of record 19's E5, whose final DEFs equal those of
the trial of the same RTL byte for byte. Placement and global route rows
give the flow's timing at those stages, routed rows the timing on the
router's own extraction, and last ECO rows the final timing, one corner a
session.

Record 23, the sign-off of the final drop from a fresh clone of commit
e0f0611, rebuilt run 22's layouts of both levels byte for byte and adds no
row.

Record 24, the whole sign-off of the final drop at commit c2a57ec on the
layout of run 23, adds no row.

Record 25, the layout of the command order mend at commit 0962530, gives
its flow figures in its run record and adds no row.

Record 26, the layout of the lanes' wait repair at commit 2f31031, gives its
flow figures in its run record and adds no row.

Record 27, the layout of the command order mend's three repairs at commit
fee2d48, gives its flow figures in its run record and adds no row.

Record 28, the whole sign-off of run 27's layouts with the RTL and bench of
commit d5f9cf4, adds no row.

Record 29, the trials of pin files that spread the lane pins, at commit
fee2d48's netlists, gives its figures in its run record and adds no row;
no pin file of it was kept.
