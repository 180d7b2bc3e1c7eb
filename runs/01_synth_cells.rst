==========================================================
Run 01: cell counts and the choice of NUM_SLOTS
==========================================================

1. Run
======

Both levels were synthesized from the first complete RTL (top at commit
8ae9bc1, with ``hwc_cmd`` from the working tree) at the slow corner against
the functional constraints, at 32 slots and then at 24 and 16. The netlists
keep every register under its RTL name. Counts include the 24 macros.

2. Results
==========

The following table gives the counts that synthesis reported.

=========  =====  =======  =========  ==========  =====  ==============
Level      Slots  Cells    Registers  Area (um2)  SLVT   Estimated miss
=========  =====  =======  =========  ==========  =====  ==============
hwc        32     113,117  18,593     46,569      8.8%   173 ps
hwc_dict   32     121,932  19,049     47,716      11.3%  180 ps
hwc        24     104,768  17,589     45,405      n/a    199 ps
hwc_dict   24     108,205  17,956     45,966      n/a    289 ps
hwc        16     89,242   16,417     43,388      10.4%  167 ps
hwc_dict   16     91,610   16,696     43,837      8.6%   167 ps
=========  =====  =======  =========  ==========  =====  ==============

The area includes 31,505 um2 of macros. The miss is synthesis's own estimate
of the layout at 833 ps, before placement and repair.

3. Decision
===========

At 32 slots both levels lie well above the targets of about 80,000 cells
(base) and 86,000 cells (final drop). The count falls with the slot count,
and 16 slots, the smallest allowed, comes nearest for both: 89,242 cells for
the base (12% over) and 91,610 for the final drop (7% over). ``NUM_SLOTS``
is therefore 16 for both levels, passed as ``HWC_NUM_SLOTS=16``. Neither
level exceeds 110,000 cells at 16 slots.

The estimated miss of 167 ps at 16 slots is led by the path from the spill
staging buffer's read registers to ``axi_awaddr`` and by the slot
directory's L1 error compare (about 20 cells deep from ``hold_q`` of a lane).
Both are RTL matters and are followed in the placement runs.

4. Unchecked
============

The counts at 24 slots come from a snapshot of the working tree taken a few
minutes before the top was committed. Their threshold mix was not recorded.
