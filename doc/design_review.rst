==========================================================
hwc design review
==========================================================

1. Findings
===========

Concrete cases were worked through the plan against the requirements. The
bench runs passed on both levels with 16 slots, and ``test=random`` also
with 24 and 32 slots.

The two protocol models of *hwc protocol models* check the ordering rules of
*hwc: history window spill and fill controller* (the specification),
section 11, other than rules 6 and 11, on a block reduced to two slots, three
flows, two lanes and two banks. They leave out the final drop's
dictionary slots, slots of more than one row, the command unit beyond CLOSE
and OPEN, the register file and the resets. Their last runs found no error
and hit every cover, at 4,414,242 and 11,926,329 states (*hwc protocol
models*, section 4). ``make model`` runs them outside CI, so a landing does
not run them. Every cover that names a model also names a bench run.

Each finding in the following table gives the failing case, its severity,
the fix now in the specification, or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs (for example
``test=miss_storm``). The status column says whether the cover has been run
and passed on both levels.

.. list-table::
   :header-rows: 1

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - Lane 0 reads cold flow F at offsets o and o+16 in consecutive cycles; both miss and F takes two slots
     - serious
     - the miss handler compares each allocation with every valid slot and the previous cycle's allocation (rule 3)
     - ``test=miss_storm``; pipeline model
     - passed
   * - R2
     - 33 misses reach a slot whose fill is in flight; 32 pinned dictionaries deadlock every miss
     - serious
     - eligibility excludes filling, matched, pending and pinned slots; cap of ``NUM_SLOTS`` - 8 dictionary slots; allocation tag on fill data; fill error ends the fill (rules 5 to 7)
     - ``test=miss_storm``, ``test=axi_error``; both models
     - passed
   * - R3
     - A read of line n-64 passes L1, the append of line n is written at E2, the read returns line n
     - serious
     - an append removes the oldest group at acceptance, the write waits while an L1 hit on its row waits, and a waiting L1 request is compared again (rule 9)
     - ``test=append_read``; pipeline model
     - passed
   * - R4
     - Flow G is evicted and misses again while its spills have no write response; the fill returns old data
     - serious
     - every DRAM read waits for the write responses of all spills accepted before it (rule 2)
     - ``test=spill_order``; message model
     - passed
   * - R5
     - ``rst_n`` falls with 10 of 32 W beats sent; the next burst completes the old one
     - serious
     - ``rst_n`` resets the AXI4 interface and its slave; the integration notes say so
     - ``test=reset_core``
     - passed
   * - R6
     - ``hresetn`` during an access leaves a toggle handshake's phases equal; the next access ends at once with stale data
     - serious
     - four-phase crossing; each side ends a pending access when the other is reset
     - ``test=reset_fabric``
     - passed
   * - R7
     - A synchronous-reset ready flop stays high on the first edge of reset and a handshake completes
     - serious
     - ready and valid outputs ANDed with the synchronized reset after their flop
     - bench assertion in the reset runs
     - passed
   * - R8
     - Six tall macro columns and the staging column take 133.6 um; with 8 um channels the block is 190 um wide and 46% utilized
     - serious
     - width budget with shared 3.5 um pin channels and logic in the strips; macro placement and global route at the 66% outline first; three-attempt rule
     - first floorplan run
     - missed
   * - R9
     - One lane re-reading bank 3 keeps another lane's fill line out of the bank forever
     - serious
     - aged write priority (``CTRL.WRITE_AGE``); the window end advances at the bank write
     - ``test=append_read``; ``append_lines_per_cycle`` in ``test=workload``
     - passed
   * - R10
     - Four dedupe ways in four macros: every lookup reads all four, commands run at one per two cycles
     - serious
     - the hash selects one macro; the context stores the entry's index
     - ``commands_per_cycle`` in ``test=workload``
     - passed
   * - R11
     - A lane alternating flows of one dictionary reloads a per-lane dictionary register and hits return at E9
     - serious
     - the slot entry holds its owner's dictionary reference, selected by the flow hit
     - ``hit_latency_max`` on the hwc_dict level
     - passed
   * - R12
     - Broadcasting 32 slot states to eight lane rows needs 1,152 wires beside 1,280 data wires in a 32 um band
     - serious
     - compare array organized by slot: 288 request wires and 256 hit wires
     - global route congestion of the lane band, first floorplan run
     - passed
   * - R13
     - Macro pins on the short side
     - moderate
     - pins on the west long side (R0)
     - floorplan check script
     - passed
   * - R14
     - About 3,560 macro inputs need 25 ps more hold than a fast-corner flop gives: 7,000 buffers
     - moderate
     - early clock offset for the macros; hold buffers in the channel budget
     - hold buffer count after the clock tree
     - passed
   * - R15
     - At 20 slots a tail of 102 lines puts line n and n-102 in different banks
     - moderate
     - floor(256 / ``NUM_SLOTS``) rows per slot indexed from a head row
     - bench built at 16 and 24 slots
     - passed
   * - R16
     - A reopened flow keeps its old window end in its slot
     - moderate
     - CLOSE releases the slot (rule 8)
     - ``test=commands``
     - passed
   * - R17
     - The tables keep their contents through ``rst_n`` while the directory resets
     - moderate
     - clearing walk of 256 cycles with ready held low
     - ``test=reset_core``
     - passed
   * - R18
     - Appends at one line a cycle make one AXI4 write each, of one 32-byte beat with the strobes of one 16-byte half. DRAM sees a masked 16-byte write per line, one address per line, the write channel carries half its bandwidth, and a DDR5 controller over devices without a data mask turns each write into a read-modify-write
     - moderate
     - none in this release; the write pattern and what the memory side must accept are stated (section 8.2), and the integration notes give the load; combining a flow's consecutive lines into full beats and bursts is a candidate for a later functional change
     - the bench's AXI4 slave checks every spill of every run; ``test=spill_order +trace`` lists each write with its address and strobes
     - cover passed, no fix

2. Second review
================

A second reading of the plan and the requirements gave the cases in the
following table. Nothing was run for them when they were found. Each entry
keeps the case as it held for the plan, the change in the specification and
the test that shows it.

.. list-table::
   :header-rows: 1

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - Flow A's append waits for its bank while 31 slots fill; B's miss evicts A's slot and A's write lands in B's tail
     - serious
     - a slot with an accepted append not yet written is not eligible (rules 5 and 8); the message model has three owners
     - ``test=append_read``; message model with three owners
     - passed
   * - S2
     - An append of line 64 wins the bank of line 0 and a read of line 0 compared a cycle later returns line 64
     - serious
     - the oldest group leaves the range at the append's acceptance; the write waits while an L1 hit on the row waits; L1 is compared again (rule 9)
     - ``test=append_read``; pipeline model
     - passed
   * - S3
     - A fill of line 36 returns after append 100 took its row and overwrites it
     - serious
     - a fill line is written only while in the tail range (rule 10)
     - ``test=append_read``; both models
     - passed
   * - S4
     - Dictionary X's entry is freed and reloaded as Y; a flow attached to Y hits X's old slot
     - serious
     - a dictionary slot is released before its dedupe entry can be reused (rule 11)
     - ``test=commands``
     - passed
   * - S5
     - The window end wraps at 16 MB and the newest line reads as past the end
     - serious
     - lines count modulo 2^19, 4 MB are retained, every read is classified by its distance from the end
     - ``test=wrap``
     - passed
   * - S6
     - 1,000 flows attach to one dictionary at one command per two cycles
     - moderate
     - back-to-back commands on one dedupe entry take the previous command's entry without a macro read
     - ``commands_per_cycle_one_dict`` in ``test=workload``
     - passed

3. Notes on the status
======================

R5, R6, R7 and R17 passed once the bench's wait for the end of the clearing
walk was corrected. It had started a register write inside the window in
which the specification answers every access with ERROR, and the design's
answer was right.
R8 is missed: three arrangements at the 66% outline did not route, and the
outline was widened, so the final drop started at 42.3%, and at 56.0% with
the register stages of runs 09 and 11 (run 15). R12 passed at the
widened outline, where global routing left no overflow in the lane band.
R14 passed with 411 hold buffers at the macro inputs of the base after the
clock tree, where about 7,000 were foreseen without the early offset. In
run 15 the base's tree stage adds 1,280 at the macro inputs, and its final
layout holds 1,317 at the macro inputs, 8,755 at scan data pins and 5,727 at
other data pins (the final drop: 575, 7,597 and 4,731), by the project's
clock report. R15
passed with the bench built at 24 and 32 slots.

R18 has no fix in this release. The bench's AXI4 slave fails a run on a
spill that is not one beat with ``wlast``, whose strobes are not exactly one
16-byte half agreeing with the address, or whose data is not that of the
accepted append, and every bench run passed on both levels in the sign-off
of run 15. The bench of that sign-off, run again as ``test=spill_order
+trace`` on each level, listed 642 writes, each of one beat with the strobes
of one half (321 of each), and the two lines of one beat went out as two
writes in consecutive cycles.

4. Checked without a fault
==========================

Scan shift mode, stage timing at SS with repeated wires, port budgets with
registers at the pins, west edge pin density and the cell estimate against
the one-level limit were worked through without a fault.
