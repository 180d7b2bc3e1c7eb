==========================================================
Run 02: first floorplan, macro columns and global route
==========================================================

1. Run
======

The final drop at 16 slots was floorplanned, placed and routed globally at
the outline of 66% starting utilization, with the macro columns of the
architecture: the lane band on the west side, three columns of tail banks,
context and dedupe columns in back-to-back pairs, and the staging column on
the east edge. Each strip beside a column must either hold rows of at least
14 um or no rows at all.

The synthesized cells, after the scan swap and with taps, take 14,326 um2.
At 66% they need 21,720 um2 of free core, so the core is 53,225 um2 with the
macros' 31,505 um2, and a side ratio of 1.6 gives 182.36 x 291.87 um. The
seven columns take 133.57 um of the width, which leaves 48.79 um for the lane
band and three channels. Rows of 14 um need 15.3 um for the lane band and
16.5 um for a channel (14 um, two halos of 1.08 um and the snap to sites), so
at most two of the four strips can hold rows.

2. Attempts
===========

Three arrangements were tried at that outline, and a fourth at the least
outline where all four strips hold rows. The following table gives the
results after placement and the router's probe. Overflow counts gcell edges
over capacity after global routing, and the foreseen violations are those
that the router expects of a first detailed route.

=======  ==================  ==================  ======  ========  =========  ==========  ===========
Attempt  Outline (um)        Strips with rows    Start   Placed    WNS (ps)   Overflow    Foreseen
=======  ==================  ==================  ======  ========  =========  ==========  ===========
A        182.36 x 291.87     lane band           66%     89.8%     -3,971     7,375       no count
B        182.36 x 291.87     lane band, tail     66%     89.7%     -922       556         611,594
C        182.36 x 291.87     lane band, staging  66%     89.8%     -481       2,461       685,140
D        198.40 x 317.52     all four            45.8%   52%       -404       9           42,544
=======  ==================  ==================  ======  ========  =========  ==========  ===========

Attempt A narrows the three channels to 6.48 um of wires only and gives the
lane band 29.35 um. With no rows beside 20 of the 24 macros, the cells fill
the remaining rows to 90%, the staging buffer's select nets run across the
die, and repair strings up to 100 buffers on one of them. The lane band ends
with 7,081 overflowing edges, and the router finds the design unlikely to
route, with 59% of the die over what detailed routing can fill.

Attempt B keeps rows in the tail channel (16.74 um) for the 6,000 write queue
flops of the banks and leaves 8.3 um of wires to the context and staging
channels. Attempt C does the same for the staging channel and its 3,750
flops instead. Both pack the rows to 90%, and the router reports that neither
will route. In B the lane band alone foresees 212,618 violations, in C
308,129, and B's tail channel 148,619.

Attempt D keeps the architecture's arrangement with rows in every strip:
lane band 15.33 um and channels of 16.5 um. The core grows to the least
width for that, 198.40 um, and the height to 317.52 um. The router reports
that it will route, though crowded. Per region it foresees the following.

============  ==========  ========  ==========
Region        Area (um2)  Overflow  Foreseen
============  ==========  ========  ==========
lane band     4,866       9         20,687
channel 1     3,993       0         3,076
mouth 1       330         0         101
channel 2     3,993       0         7,145
mouth 2       330         0         54
channel 3     2,924       0         2,657
mouth 3       330         0         458
north strip   10,164      0         4,864
============  ==========  ========  ==========

3. Widening
===========

After the three attempts at the 66% outline the outline was widened. The
least outline with rows in all four strips (attempt D) proved marginal: of
six placements there, three were forecast not to route, among them both of
the base. A lower density did not help, while a wider lane band did. The following table gives the runs on
the base, whose RTL moved between them only slightly.

=======  ==================  =============  ========  ==========  ========  ===========
Trial    Outline (um)        Lane band      Density   WNS (ps)    Overflow  Foreseen
=======  ==================  =============  ========  ==========  ========  ===========
D        198.40 x 317.52     15.33 um       0.60      -473        12        105,859
G        198.40 x 317.52     15.33 um       0.50      -445        32        139,276
I        202.72 x 324.27     19.65 um       0.60      -458        0         6,851
H        207.04 x 331.29     23.97 um       0.60      -456        0         4,867
=======  ==================  =============  ========  ==========  ========  ===========

Trial I, one step of 4.32 um beyond the least outline, is forecast at 0.5
violations a net (the router counts under 4 as closing) and its lane band
at 1,921, against 50,658 in D. The core is therefore 202.716 x 324.27 um and
the die 207.036 x 328.59 um. The final drop starts at 42% utilization and
the base at 41%, not 66% and 61%. In trial I the channel mouths foresee 11
to 82 violations against 633 to 1,281 in their channels, so no mouth
blockage is set.

4. Unchecked
============

The probe's figures are the router's forecast, not a detailed route. For
attempt A the router gave a verdict but no count of violations. Timing in every attempt is led by the
same RTL paths as in placement (run 03).
