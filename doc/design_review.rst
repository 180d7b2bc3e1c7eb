==========================================================
hwc design review
==========================================================

1. Findings
===========

The plan was reviewed by readers who had only the requirements and the plan,
and who worked concrete cases through it. Each finding in the following table
gives the failing case, its severity, the fix now in *hwc: history window
spill and fill controller* (the specification) and the test or run that
covers it. Bench runs are named by their plusargs (for example
``test=miss_storm``). The status column says whether the cover has been run
and passed on both levels. The bench runs passed on both levels with 16 slots,
and ``test=random`` also with 24 and 32 slots. The protocol models are not yet
complete, so no cover rests on them alone.

=====  ==================================================  ========  ====================================================  ==============================  ========
Ref    Failing case                                        Severity  Fix                                                   Cover                           Status
=====  ==================================================  ========  ====================================================  ==============================  ========
R1     Lane 0 reads cold flow F at offsets o and o+16 in   serious   the miss handler compares each allocation with every  ``test=miss_storm``; pipeline  passed
       consecutive cycles; both miss and F takes two                 valid slot and the previous cycle's allocation          model
       slots                                                         (rule 3)
R2     33 misses reach a slot whose fill is in flight;     serious   eligibility excludes filling, matched, pending and    ``test=miss_storm``,            passed
       32 pinned dictionaries deadlock every miss                    pinned slots; cap of ``NUM_SLOTS`` - 8 dictionary     ``test=axi_error``; both
                                                                     slots; allocation tag on fill data; fill error ends   models
                                                                     the fill (rules 5 to 7)
R3     A read of line n-64 passes L1, the append of line   serious   an append removes the oldest group at acceptance,     ``test=append_read``;           passed
       n is written at E2, the read returns line n                   the write waits while an L1 hit on its row waits,     pipeline model
                                                                     and a waiting L1 request is compared again (rule 9)
R4     Flow G is evicted and misses again while its        serious   every DRAM read waits for the write responses of      ``test=spill_order``; message   passed
       spills have no write response; the fill returns               all spills accepted before it (rule 2)                model
       old data
R5     ``rst_n`` falls with 10 of 32 W beats sent; the     serious   ``rst_n`` resets the AXI4 interface and its slave;    ``test=reset_core``             open
       next burst completes the old one                              the integration notes say so
R6     ``hresetn`` during an access leaves a toggle        serious   four-phase crossing; each side ends a pending access  ``test=reset_fabric``          open
       handshake's phases equal; the next access ends                when the other is reset
       at once with stale data
R7     A synchronous-reset ready flop stays high on the    serious   ready and valid outputs ANDed with the synchronized   bench assertion in the reset    open
       first edge of reset and a handshake completes                 reset after their flop                                runs
R8     Six tall macro columns and the staging column take  serious   width budget with shared 3.5 um pin channels and      first floorplan run             missed
       133.6 um; with 8 um channels the block is 190 um              logic in the strips; macro placement and global
       wide and 46% utilized                                         route at the 66% outline first; three-attempt rule
R9     One lane re-reading bank 3 keeps another lane's     serious   aged write priority (``CTRL.WRITE_AGE``); the window  ``test=append_read``;           passed
       fill line out of the bank forever                             end advances at the bank write                        ``append_lines_per_cycle`` in
                                                                                                                           ``test=workload``
R10    Four dedupe ways in four macros: every lookup       serious   the hash selects one macro; the context stores the    ``commands_per_cycle`` in       passed
       reads all four, commands run at one per two                   entry's index                                        ``test=workload``
       cycles
R11    A lane alternating flows of one dictionary reloads  serious   the slot entry holds its owner's dictionary           ``hit_latency_max`` on the      passed
       a per-lane dictionary register and hits return at             reference, selected by the flow hit                  hwc_dict level
       E9
R12    Broadcasting 32 slot states to eight lane rows      serious   compare array organized by slot: 288 request wires    global route congestion of the  passed
       needs 1,152 wires beside 1,280 data wires in a                and 256 hit wires                                     lane band, first floorplan run
       32 um band
R13    Macro pins on the short side                        moderate  pins on the west long side (R0)                       floorplan check script          passed
R14    About 3,560 macro inputs need 25 ps more hold than  moderate  early clock offset for the macros; hold buffers in   hold buffer count after the     passed
       a fast-corner flop gives: 7,000 buffers                       the channel budget                                    clock tree, runs/
R15    At 20 slots a tail of 102 lines puts line n and     moderate  floor(256 / ``NUM_SLOTS``) rows per slot indexed      bench built at 16 and 24        passed
       n-102 in different banks                                      from a head row                                       slots
R16    A reopened flow keeps its old window end in its     moderate  CLOSE releases the slot (rule 8)                      ``test=commands``               passed
       slot
R17    The tables keep their contents through ``rst_n``    moderate  clearing walk of 256 cycles with ready held low       ``test=reset_core``             open
       while the directory resets
=====  ==================================================  ========  ====================================================  ==============================  ========

2. Second review
================

A second reading of the plan and the requirements gave the cases in the
following table. Nothing was run for them when they were found. Each entry
keeps the case as it held for the plan, the change in the specification and
the test that shows it.

=====  ==================================================  ========  ====================================================  ==============================  ========
Ref    Failing case                                        Severity  Fix                                                   Cover                           Status
=====  ==================================================  ========  ====================================================  ==============================  ========
S1     Flow A's append waits for its bank while 31 slots   serious   a slot with an accepted append not yet written is     ``test=append_read``; message   passed
       fill; B's miss evicts A's slot and A's write lands            not eligible (rules 5 and 8); the message model has   model with three owners
       in B's tail                                                   three owners
S2     An append of line 64 wins the bank of line 0 and a  serious   the oldest group leaves the range at the append's     ``test=append_read``;           passed
       read of line 0 compared a cycle later returns line            acceptance; the write waits while an L1 hit on the    pipeline model
       64                                                            row waits; L1 is compared again (rule 9)
S3     A fill of line 36 returns after append 100 took     serious   a fill line is written only while in the tail range   ``test=append_read``; both      passed
       its row and overwrites it                                     (rule 10)                                             models
S4     Dictionary X's entry is freed and reloaded as Y;    serious   a dictionary slot is released before its dedupe       ``test=commands``               passed
       a flow attached to Y hits X's old slot                        entry can be reused (rule 11)
S5     The window end wraps at 16 MB and the newest line   serious   lines count modulo 2^19, 4 MB are retained, every     ``test=wrap``                   passed
       reads as past the end                                         read is classified by its distance from the end
S6     1,000 flows attach to one dictionary at one         moderate  back-to-back commands on one dedupe entry take the    ``commands_per_cycle_one_dict``  passed
       command per two cycles                                        previous command's entry without a macro read         in ``test=workload``
=====  ==================================================  ========  ====================================================  ==============================  ========

3. Notes on the status
======================

R5 and R17 stay open while ``test=reset_core`` fails on a register access
after a core reset, and R6 and R7 while the reset runs are not both passing.
R8 is missed: three arrangements at the 66% outline did not route, and the
outline was widened, so the final drop starts at 42.3%. R12 passed at the
widened outline, where global routing left no overflow in the lane band.
R14 passed with 411 hold buffers at the macro inputs of the base after the
clock tree, where about 7,000 were foreseen without the early offset. R15
passed with the bench built at 24 and 32 slots.

4. Checked without a fault
==========================

Scan shift mode, stage timing at SS with repeated wires, port budgets with
registers at the pins, west edge pin density and the cell estimate against
the one-level limit were worked through without a fault.
