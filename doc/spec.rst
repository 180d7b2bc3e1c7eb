==========================================================
hwc: history window spill and fill controller
==========================================================

1. Design
=========

The history window controller (``hwc``) serves one compression engine of
4,096 streams, called flows. It keeps the newest lines of the history window
of up to ``NUM_SLOTS`` hot flows in a 32 KB tail cache, serves eight match
lanes from that cache at one 16-byte line per lane per cycle, writes every
appended line through to DRAM and reads older history back from DRAM over a
256-bit AXI4 master. The kit is ASAP7 and the core clock runs at 1.2 GHz.

Two revisions are built from one RTL tree. The base revision is the default.
The final drop, built with the define ``HWC_DICT_SHARING``, adds shared
dictionary slots, in which every flow attached to one preloaded dictionary
reads a single hot slot. Both revisions have the same ports, macros, outline,
pin placement and power grid. The sizing parameter ``NUM_SLOTS`` (define
``HWC_NUM_SLOTS``) may be set from 16 to 32. Section 16 gives the value
chosen and the design's size.

The ports and registers are specified in the companion document *hwc
interface*, which also states the outcome of every case in which two requests
meet on one address or resource. This document gives the behaviour behind the
ports, the organization of the units and the derivation of the main sizes.

2. Clocks, resets and modes
===========================

The block has two clocks and two resets, listed in the following table.

===========  =============================  =========================================
Port         Kind                           Logic
===========  =============================  =========================================
``clk``      core clock, 1.2 GHz (833 ps)   everything except the AHB-Lite front end
``hclk``     fabric clock, 400 MHz, async   AHB-Lite front end, its half of the crossing
``rst_n``    core reset, active low         asserted asynchronously, released by a
                                            two-stage synchronizer on ``clk``
``hresetn``  fabric reset, active low       asserted asynchronously, released by a
                                            two-stage synchronizer on ``hclk``
===========  =============================  =========================================

Flip-flops outside the reset synchronizers use a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. Every ready and valid output of
a domain is ANDed with that domain's synchronized reset after its flip-flop,
so no handshake completes on the edge at which a reset is first seen.

The lane and AXI4 outputs are gated by synchronizers of ``rst_n`` of their
own, placed by their pins: one each for lanes 0 to 3, lanes 4 to 7, the AXI4
write address channel and the other AXI4 channels. All of them assert with
``rst_n`` at once. Inside the core, every unit except the register crossing
and the register file takes the core reset through a register of its own, so
it enters and leaves reset one cycle after the core synchronizer, and the
clearing walk starts one cycle later.

2.1 Core reset alone
--------------------

While ``rst_n`` is asserted, ``lane_rd_ready``, ``lane_ap_ready``,
``lane_rsp_valid``, ``cmd_ready`` and every AXI4 valid and ready output are
low, and the register front end answers every access with an ERROR response.
The AXI4 slave must be reset with ``rst_n``, because the block abandons its
outstanding bursts. When ``rst_n`` is released, a clearing walk of 256 cycles
writes zero to every row of the context and dedupe tables, which closes every
flow and empties the dedupe table. The lane and command ports hold ready low
during the walk, and STATUS.CLEARING reads 1. The first request accepted after
the walk sees closed flows, so a read returns an error and an append is
dropped.

2.2 Fabric reset alone
----------------------

While ``hresetn`` is asserted, ``ahb_hreadyout`` is high, ``ahb_hresp`` is
OKAY and ``ahb_irq`` is low. The core keeps running on the control values it
holds. A register access in flight when ``hresetn`` asserts is abandoned by
the front end, and the core side completes it without an answer, so a write
may take effect. A master may drive its first address phase from the first
rising edge of ``hclk`` after ``hresetn`` rises, and it is sampled at the
second edge, where the front end's synchronized reset still holds. The front
end records the transfer at that edge, drives ``ahb_hreadyout`` low and
serves it with wait states once it is out of reset. Transfers on the bus at
earlier reset edges are ignored, because a master in reset drives IDLE. A
pulse of ``hresetn`` shorter than an ``hclk`` period resets the front end
and its half of the crossing in the same way, through the synchronizer.

2.3 Register crossing
---------------------

A register access crosses from ``hclk`` to ``clk`` by a four-phase request and
acknowledge. Every crossing signal, request and response data included, passes
a two-stage synchronizer, and data is read one cycle after its handshake line,
so the crossing holds for any ratio of the two clocks. The request data and
the response data have no reset. The front end changes its request data only
when it starts a new transfer, at least two ``hclk`` edges after its request
has fallen, so a fabric reset that drops a request leaves the data whole and
the core takes the whole access or none of it.

After its own reset the core side accepts no request until the front end has
seen the core's reset and answered its waiting access. The core holds a block
flag from its reset until the synchronized request has been seen low, and the
front end sees that flag through a synchronizer as its ``core in reset``
indication. While the indication is high, every access is answered with an
ERROR response without crossing, and a waiting access ends with ERROR. The
front end waits three ``hclk`` cycles after the indication falls before it
raises a request. A request that is high when the core side leaves reset is
answered at once with an error and no effect. The indication stays high for
about six ``clk`` and four ``hclk`` cycles after ``rst_n`` is released.

2.4 Modes
---------

The functional mode ``func`` runs ``clk`` at 833 ps and ``hclk`` at 2.5 ns.
The scan shift mode ``shift`` runs both clocks at 10 ns with ``scan_en`` high.
Clock gates take ``scan_en`` as their test enable. Scan chains never mix
clocks, and no chain ends on a synchronizer's first stage.

``scan_en`` is a static mode input: the tester changes it only while both
clocks are stopped, and holds it for at least one shift period before the next
edge. No path from it is timed in either mode. The layout sessions leave it
free of the mode constant, under a false path, so that its tree to every scan
flip-flop and clock gate is buffered to the slew limits and the scan hops are
timed for hold.

3. Windows, lines and offsets
=============================

A flow's history is a sequence of 16-byte lines, numbered by a 19-bit line
number that counts modulo 2^19. Line *n* is the *n*-th line appended since the
flow's window began. Its DRAM copy lies at byte address
``{base, n, 4'b0000}``, where ``base`` is the flow's 17-bit window base, so
every flow owns an 8 MB aligned ring in DRAM.

The window end ``end`` is the number of the next line to be appended. A line
*m* is classified by its distance back from the end, ``d = (end - 1 - m) mod
2^19``.

* ``d`` below 2^18 (4 MB) is retained history and can be read.
* ``d`` of 2^18 or more is an error, which covers both lines that were never
  appended and lines older than the retained history.

The retained history is half the DRAM ring, so an offset just past the end
can never be taken for old history, across any number of wraps.

A lane offset has 24 bits. Bit 23 selects the space: 0 is the flow's own
history, with line number ``offset[22:4]``, and 1 is the dictionary that the
flow is attached to, with dictionary line ``offset[15:4]`` and
``offset[22:16]`` zero. Bits ``offset[3:0]`` are ignored, and the response is
the whole line. A dictionary of length *L* lines has lines 0 to *L* - 1, and
any other dictionary line is an error.

4. Units
========

The following table lists the units. Memories, clock gates and synchronizers
sit behind wrappers (``hwc_sram_256x128``, ``hwc_sram_64x256``,
``hwc_sram_256x64``, ``hwc_clock_gate``, ``hwc_sync``, ``hwc_reset_sync``).

===================  ====================  ===================================================
Unit                 Module                Function
===================  ====================  ===================================================
Lane port, eight     ``hwc_lane``          request, append and response registers at the pins,
                                           hold and replay control, in-order responses
Slot directory       ``hwc_slot_dir``      slot entries, the lane by slot compare array, hit
                                           vectors, line state, eligibility
Eviction order       ``hwc_evict_order``   least-recently-used order, victim choice and update
                                           in one cycle
Crossbar             ``hwc_xbar``          bank arbitration, addresses and write data to the
                                           banks, read data to the lanes
Tail bank, eight     ``hwc_tail_bank``     bank-side registers, write queue and aged write
                                           priority around one 256x128 macro
Miss handler         ``hwc_miss``          slow reads, append misses, allocation, write-back,
                                           fill and refetch requests
Context table        ``hwc_ctx_table``     4,096 contexts of 64 bits in eight 256x128 macros
Command unit         ``hwc_cmd``           one command a cycle into both tables and the
                                           directory
Dedupe table         ``hwc_dedupe``        1,024 entries in four 256x64 macros, reference counts
Spill and fill       ``hwc_spill_fill``    AXI4 master, spill staging, read staging, read barrier
Staging buffer       ``hwc_stage_fifo``    first-in first-out buffer over two 64x256 macros
Register front end   ``hwc_ahb_regs``      AHB-Lite slave on ``hclk``
Register crossing    ``hwc_csr_cdc``       four-phase crossing of register accesses
Register file        ``hwc_csr_file``      control, status, counters, error capture, table window
===================  ====================  ===================================================

4.1 Unit interfaces
-------------------

The units meet at the interfaces in the following table. The types are in
``hwc_pkg``. Every interface is a valid and ready pair unless it is marked as
a pulse.

=========================  ===================  =====================  =====================================
Interface                  From                 To                     Content
=========================  ===================  =====================  =====================================
Context access             miss handler,        context table          flow; the old word two cycles
                           command unit,                               after the grant, with the write
                           register file                               enable and new word then
Dedupe access              miss handler,        dedupe table           index; the old entry two cycles
                           command unit,                               after the grant, with the write
                           register file                               enable and new entry then
Directory notice           command unit         slot directory         ``dir_cmd_t``: dictionary free
Commands in flight         command unit         lanes, append unit     ``cmd_flow_t``: number and flow of
                                                                       each flow command not yet decided
                                                                       or decided in the last cycle; level
Command decision           command unit         lanes, append unit,    ``cmd_done_t``: number, flow, open
                                                slot directory         and attached as found, change; pulse
Unwritten context words    command unit         miss handler           ``cmd_flow_t``: flows whose command
                                                                       word is not yet in the table; level
DRAM read                  miss handler         spill and fill         ``rd_req_t``: kind, address, beats,
                                                                       tag
DRAM read data             spill and fill       miss handler, lanes    ``rd_beat_t``, in request order
Spill                      append commit        spill and fill         ``spill_t``: line address and data;
                                                                       ready is part of append acceptance
Clearing                   context table,       lanes, command unit    level: walk in progress
                           dedupe table
Events                     all                  register file          ``hwc_events_t``, pulses
Control                    register file        all                    levels: enable, write age limit
=========================  ===================  =====================  =====================================

5. Read pipeline
================

A read that hits returns its data six cycles after it is accepted, absent a
bank conflict. In the following table E0 is the clock edge at which
``lane_rd_valid`` and ``lane_rd_ready`` are both high, and each stage is a
register loaded at the edge named.

=====  =====  ==================================================================
Stage  Edge   Work in the cycle before
=====  =====  ==================================================================
L0     E0     request into the lane's input register
L1     E1     flow, range and line-state compare against every slot, hit
              vector; in the final drop the own slot's dictionary reference is
              registered
L2     E2     dictionary compare against the registered reference (final
              drop), slot encode, bank from line bits [2:0], row, bank
              arbitration; non-hits leave for the slow path
L3     E3     address carried to the bank-side register beside the macro
L4     E4     macro read, data valid about 0.24 ns after E4 with derate
L5     E5     data carried back and selected into the lane's response register
=====  =====  ==================================================================

L1 compares the request held in the lane's compare register, loaded at the
previous edge. The response register drives ``lane_rsp_valid``,
``lane_rsp_data`` and ``lane_rsp_error`` from E5, and the lane samples them at
E6.

5.1 Hit condition
-----------------

Every slot row compares its own state against the eight lane requests in one
stage. For lane request (flow *f*, line *m*) and a valid flow slot *s* owned
by *f*, with ``d = (end_s - 1 - m) mod 2^19``:

* hit when ``d < avail_s`` and line *m* is not an append still being written;
* otherwise slow, through the miss handler.

``avail_s`` is the number of readable lines at the top of the slot: the whole
tail once its fill is done, and only the lines appended since allocation while
the fill is in flight. A line is an append still being written when ``d < 8``
and the slot's pending bit for bank ``m[2:0]`` is set. A read with ``d`` of
2^18 or more against a matching slot returns an error without the slow path.
A read that matches no slot goes to the slow path as a miss.

The compare result of a request that waits in L1 is computed again in every
cycle from the slot state of that cycle, so a waiting hit can turn into a slow
read when an append or fill moves the range.

5.2 Banks and rows
------------------

Line *m* of a slot lies in bank ``m mod 8``. Each slot owns ``SLOT_ROWS =
floor(256 / NUM_SLOTS)`` rows of every bank, from row ``s * SLOT_ROWS``, and a
slot's tail holds ``TAIL_LINES = 8 * SLOT_ROWS`` lines (64 lines, 1 KB, at 32
slots). Lines in the same group of eight (``m >> 3``) share a row index. The
row within the slot counts from the head row, the row of the group that holds
line ``end - 1``: group ``g`` is at ``head_row - (head_group - g)``, wrapped
into 0 to ``SLOT_ROWS - 1``. No division by a number other than a power of
two is needed.

The tail range of a slot is the groups ``head_group - SLOT_ROWS + 1`` to
``head_group``. When an append opens a new group, the oldest group leaves the
range at the append's acceptance, before the append asks for its bank.

5.3 Bank arbitration
--------------------

Each bank takes one access a cycle, a read or a write. Reads in L1 that hit
ask for their bank, and each bank grants one lane by rotating priority. A lane
that loses holds L1 and L0, drops ``lane_rd_ready`` and asks again in the next
cycle. The write queue of a bank is granted when no read asks for the bank, or
when its oldest write has waited ``CTRL.WRITE_AGE`` cycles, in which case the
read loses that cycle. A write to a row is never granted in a cycle in which a
lane's L1 holds a hit on that bank and row, so a read that matched a line
reads it before it is replaced.

5.4 Slow reads
--------------

A read that does not hit leaves L2 for the miss handler and takes the lane's
single slow entry. The lane then holds L2 and the requests behind it until the
slow response has been delivered, so responses on one lane always return in
request order. Reads already in L3 and L4 are delivered first. The miss
handler reads the flow's context and classifies the read again.

A read is classified as its flow stood at its acceptance, however long it
waits behind a slow read. Commands are numbered in acceptance order, and each
read carries the number of the next command at its acceptance. A read waits in
L1 while a flow command of its flow accepted before it is in flight, from its
acceptance to the cycle after its decision, and is then classified after it.
The decision of the first flow command of its flow accepted after the read
marks the read with whether the flow was open and attached, and the read is
classified with these marks in L1 and in the miss handler. A marked read of a
flow that was closed, and a marked dictionary read of a flow that was not
attached, return an error from L1. A read of a window that a CLOSE has since
left is refetched with the base and end that the closed context keeps, once
the slot has written its end back. A dictionary read of a dictionary that a
DETACH or CLOSE has since left is refetched through the reference that the
context keeps. The commands that would change these wait for such reads
(section 9.3).

* A flow that is not open, a line with ``d`` of 2^18 or more against the
  context's end, a dictionary read of a flow that is not attached, and a
  dictionary line at or past the dictionary's length return an error.
* Any other read is a refetch: one AXI4 read of the 32-byte beat that holds
  the line, whose half the response returns.
* A read of a flow that has no slot also asks for an allocation (section 7).

A refetch that ends in an AXI4 error response returns ``lane_rsp_error``.
The lane's drained flag is registered, so a slow response is delivered one
cycle after the lane's last hit leaves L4 at the earliest.

6. Appends and spills
=====================

An accepted append is registered at the append port and enters the
acceptance-order queue of four entries in the next cycle. The directory
compares the head's flow against every slot in the cycle after the head
arrives. One append in the whole block
commits in a cycle, chosen by rotating priority over the lanes, and it commits
when its flow has a valid slot, the slot has no pending write in the line's
bank, the bank's write queue has room and the spill buffer has room. The
commit advances the slot's end by one, sets the pending bit, moves the tail
range if a new group opens, pushes the line into the bank's write queue and
pushes a spill of the line to its DRAM address. The pending bit clears when
the bank write is done, and the line is readable from then on.

An append whose flow has no slot asks the miss handler for an allocation and
waits. If the flow is not open, the miss handler tells the lane to drop the
append, and the drop is counted as an error event. ``lane_ap_ready`` goes to
at most one asking lane a cycle, by rotating priority, while the queue and the
input register have room.

Every append is served as its flow stood at its acceptance. Like a read, an
append carries the number of the next command at its acceptance. The head of
the queue waits while a flow command of its flow accepted before it is in
flight, from acceptance to the cycle after the decision, and is then served
after it. The first flow command of its flow accepted after the append marks
it with whether the flow was open, and the miss handler drops a marked append
of a closed flow. A CLOSE waits in the request stage while the append unit
holds an append of its flow accepted before it, so every append accepted
while the flow is open is written before the slot can be released.

Each commit pushes one spill, so sustained appends are bounded at one line a
cycle for the block. Section 8.2 gives the AXI4 write that carries each
spill.

7. Slot directory
=================

7.1 Slot entry
--------------

Each slot entry holds the fields in the following table.

==============  =====  ============================================================
Field           Bits   Meaning
==============  =====  ============================================================
valid           1      the slot has an owner
is_dict         1      final drop: the owner is a dictionary
owner           12     flow number, or dictionary reference (dedupe index)
base            24     DRAM address bits [39:16] of the owner's line 0
end             19     window end (dictionary: its length)
avail           7      readable lines at the top of the tail
fill_busy       1      a fill is in flight
gen             2      allocation number, carried by fill data
pending         8      an accepted append not yet written, by bank
head_row        4      row of the head group within the slot
closing         1      release once eligible
dict_ref        10     final drop: the owner flow's dictionary reference
attached        1      final drop: the owner flow is attached
pinned          1      final drop: dictionary slot with references
==============  =====  ============================================================

7.2 Allocation
--------------

The miss handler allocates at most one slot a cycle. In the cycle of
allocation it compares the owner against every valid slot and against the
allocation of the previous cycle, so misses of one owner that arrive in any
cycles take one slot (rule 3). The victim is the least recently used eligible
slot, or any invalid slot first, and the eviction order marks it newest in the
same cycle, so two misses in consecutive cycles never take the same victim
(rule 4). When no slot is eligible the miss waits. The victim is chosen from the
eligibility and order of the cycle before and registered. It is taken only if
it is still invalid or eligible, and otherwise the miss finds no slot in that
cycle, so a slot that becomes eligible is considered one cycle later.

A slot is eligible when it is invalid, or when no fill is in flight for it, no
read that matched it is in L1 to L4, no accepted append waits to write into it
and it is not pinned. A victim that holds a flow has its end written back to
its context, with the context's slot field cleared. A closing slot's
write-back request is registered, since a closing slot gains no reads or
appends and stays eligible once eligible. A slot counts as read in L2 in the
cycle after any lane's L2 selected it, whether or not that lane won its bank.

The new owner's context supplies its base and end. The fill covers the groups
of the tail range that hold lines below ``end``, at most ``TAIL_LINES`` lines,
as one AXI4 read burst of four beats per group of eight lines. A flow with no
lines needs no fill. The slot's context records the slot number.

Each hit marks its slot newest in the eviction order, and so does each
allocation.

7.3 Fill
--------

Fill data returns as beats of two lines, tagged with the slot and its
allocation number. A line is written into its bank only while it is still in
the slot's tail range, so a fill never overwrites a line appended during the
fill. When the last beat is written the slot's ``avail`` becomes the whole
tail. A fill that ends with an AXI4 error response marks the slot closing, so
later reads miss and are refetched. The fill's first burst is requested no
earlier than the second cycle after the allocation.

7.4 Release
-----------

``CLOSE`` marks the flow's slot closing. A closing slot no longer matches
requests and becomes invalid when it is eligible, and the miss handler then
writes its end back to the closed context with the slot field cleared. In the final drop a
dictionary slot whose reference count reaches zero, or whose dedupe entry is
dropped or reloaded, is released the same way, and the command that caused
it waits until the slot is invalid.

8. DRAM access
==============

Reads and writes share one AXI4 master with 256-bit data, 40-bit addresses and
INCR bursts of 32-byte beats. Reads use ID 0 and complete in order.

Appended lines are staged in a buffer of 128 entries over two 64x256 macros,
one spill per entry with its address. Read data is staged in a second buffer
of 128 beats over the other two macros. A read burst is issued only when the
read buffer has room for all its beats, so ``axi_rready`` stays high.

Every DRAM read, fill or refetch, waits until every spill accepted before it
has received its write response (rule 2). The spill and fill engine counts
spills accepted and write responses received, and each read request carries
the count of its arrival. This orders a read behind every spill of the same
line, whatever order the AXI4 slave gives to its two channels.

8.1 Register stages on the return paths
---------------------------------------

The spill and fill unit sits at the east edge and the lanes and tail banks
at the west, so the paths between them carry register stages. Read beats
cross two register slices of two entries each, and fill and refetch beats reach the core two
cycles after they leave the read staging buffer. Slow responses reach the
lanes one cycle later through a shared line register. A spill reaches the
spill staging buffer two cycles after it is accepted, so the append commit
takes its ready from a credit count next to it: 128 entries, less the spills
accepted, plus the entries that left the buffer. A read request enters the
read queue one cycle after its handshake, and the read barrier also counts
the spills still on their way to the buffer. Fill lines enter the bank write
queues one cycle after the decision to write them, and an append that opens
the row of such a line in that cycle marks the line dead, so it never writes
the macro. The AXI4 address and write data channels leave from registers, and
B and R are registered on entry, so W can lead or lag AW by a cycle and at
most one read burst is issued every two cycles.

A queued line is written into its bank entry one cycle after the entry's
fields, from registers that hold the append head and the read beat. An entry
is granted no earlier than the cycle after its push, so its line is in place
when it moves into L3. The slot directory counts each bank's write queue from
its own pushes and the bank's pops, as the bank counts it, and registers the
room.

8.2 Write pattern
-----------------

Every spill is one AXI4 write of a single 32-byte beat, with the fields in
the following table. The beat carries the line in both halves, and the
strobes enable the half that address bit 4 selects. The memory side
therefore sees one masked 16-byte write per appended line, one address per
line, and never a full beat or a write burst. Two lines that share a beat are
written by two writes. At the bound of one spill a cycle the write channel
carries 16 of every 32 bytes, half its bandwidth.

===============  ============================================================
Field            Value
===============  ============================================================
``axi_awlen``    0, one beat
``axi_awsize``   5, 32 bytes
``axi_awburst``  INCR
``axi_awaddr``   the line's address with bits [4:0] zero
``axi_awid``     0
``axi_wdata``    the line in bits [255:128] and again in bits [127:0]
``axi_wstrb``    ``0x0000FFFF`` for a line with address bit 4 low,
                 ``0xFFFF0000`` for a line with address bit 4 high
``axi_wlast``    1
===============  ============================================================

The memory side must accept the following.

* Writes whose strobes enable one 16-byte half of a 32-byte beat, applied to
  the enabled bytes alone.
* Single-beat write bursts at up to one a cycle.
* The outstanding writes of section 9.5, all with ID 0, each answered by one
  write response in the order of the writes.
* Write data ahead of its address, or behind it.

A write response other than OKAY is counted and captured (*hwc interface*,
section 4), and the line is not written again.

9. Commands and tables
======================

9.1 Context table
-----------------

The context table holds 4,096 contexts of 64 bits in eight 256x128 macros.
Flow *f* lies in macro ``f[2:0]``, row ``f[11:4]``, half ``f[3]``. The
context word is laid out in the following table.

=========  =======  ==============================================
Field      Bits     Meaning
=========  =======  ==============================================
open       63       the flow is open
attached   62       the flow is attached to a dictionary
dict_ref   61:52    dedupe index of that dictionary
svalid     51       the flow holds a slot
slot       50:46    that slot
end        45:27    window end
base       26:10    window base, DRAM address bits [39:23]
=========  =======  ==============================================

Each access is a read-modify-write through registers beside the macros.
With a grant in cycle *t*, the macro is read at the edge that ends *t*, the
old word is registered beside the macro and reaches the requester in cycle
*t* + 2, and the requester gives its new word in that cycle (the miss handler
one cycle later, from its own register), which is registered beside the
macro and written at the next edge. A read takes the word of any write that
lands at its capture edge, so every read sees every earlier write. The old
word is valid in cycle *t* + 2 only, and the other context of the row is kept
beside the macro for the miss handler's later word. A macro is enabled in
every cycle in which a request is aimed at it, granted or not, with the row
of the request that the grant order serves first, and a read that is not
granted is never captured. A macro is
not granted in the cycle after a grant (two cycles after a grant to the miss
handler), nor while a write is due at the next edge, so a stream aimed at one
macro runs at one access per two cycles and a stream spread over the macros
at one a cycle. Requests of the miss handler and the register file are
registered beside the tables and granted a cycle after they are raised at the
earliest. The clearing walk takes every macro, then the miss handler, the
command unit and the register file are served in that order of priority.

9.2 Dedupe table
----------------

The dedupe table holds 1,024 entries of 64 bits in four 256x64 macros. A
dictionary hash of 24 bits selects entry ``hash[9:0]``, in macro
``hash[1:0]``, row ``hash[9:2]``, and ``hash[23:10]`` is its tag. The entry
is laid out in the following table.

=========  =======  ==============================================
Field      Bits     Meaning
=========  =======  ==============================================
valid      63       the entry holds a dictionary
tag        62:49    hash bits [23:10]
base       48:25    DRAM address bits [39:16] of the dictionary
length     24:12    length in lines, 1 to 4,096
refs       11:0     flows attached
=========  =======  ==============================================

9.3 Commands
------------

The command port takes one 64-bit command a cycle. ``cmd_data[63:60]`` is the
opcode. A command that breaks its rule has no effect, counts as an error and
is captured by the register file.

===========  ======  ====================================================  ===================================
Command      Code    Fields                                                Effect
===========  ======  ====================================================  ===================================
NOP          0       none                                                  none
OPEN         1       flow [59:48], base [47:31], end [30:12]               open a closed flow, detached,
                                                                           without a slot
CLOSE        2       flow [59:48]                                          close an open flow, detach it,
                                                                           release its slot
DICT_LOAD    3       hash [59:36], base [35:12], length - 1 [11:0]         fill an entry that is invalid or
                                                                           has no references
ATTACH       4       flow [59:48], hash [47:24]                            attach an open, detached flow to
                                                                           a loaded dictionary
DETACH       5       flow [59:48]                                          detach an attached flow
DICT_DROP    6       hash [59:36]                                          empty an entry with no references
===========  ======  ====================================================  ===================================

Bits that a command does not use are ignored. A command reads and writes at
most one context macro and one dedupe macro. Commands sustain one a cycle when
consecutive commands use different context macros and different dedupe
macros, also while lanes wait for DRAM and appends flow. The miss handler has
priority on the context macros, and each of its context accesses can cost a
command stream up to three cycles. A command waits in the request stage for
lane requests only in the cases of the following table.

=======================  ========================================================
Command                  Waits while
=======================  ========================================================
CLOSE                    the append unit holds an append of its flow accepted
                         before it
OPEN                     a read of its flow that a CLOSE has left has no response
ATTACH                   a dictionary read of its flow that a DETACH or CLOSE has
                         left has no response
DICT_LOAD, DICT_DROP     a dictionary read through the entry it names, left by a
                         DETACH or CLOSE, has no response
=======================  ========================================================

The lanes report a read that a decision leaves two cycles after the
decision, and the command unit then lists the decision's flow and dedupe
entry until the lanes hold no left read at all. An OPEN or ATTACH of a
listed flow spends one more cycle in the request stage, where the lanes'
compare with its flow tells whether a read of that flow is still held. A
DICT_LOAD or DICT_DROP of a listed entry waits until the list is empty. The
list has four places. While more decisions than that leave reads, every OPEN
and ATTACH spends the extra cycle and every DICT_LOAD and DICT_DROP waits
for the list to empty. An OPEN or ATTACH right behind a CLOSE or DETACH of
its flow waits up to three cycles, and a DICT_LOAD or DICT_DROP waits one
cycle right behind any CLOSE or DETACH. Other commands do not wait for lane
requests.
A command that uses the same context or dedupe entry as the command before it
takes that command's new word in place of a macro read, so a stream of flows
attaching to one dictionary also runs at one a cycle. A stream aimed at
different entries of one macro runs at one command per two cycles.

9.4 Command pipeline
--------------------

The command unit has three stages: request, decision and report. The decision
stage reads both tables in the cycle after their grant and writes both in
that cycle. A command owns the context's open, attached and dict_ref fields
and writes the rest of the word back as it read it at its own grant, so a
slot or end that the miss handler writes in between survives. OPEN writes the
whole word. The dedupe entry belongs to commands alone, and the miss handler
only reads it.

A command that follows another on the same context or dedupe entry, while
that entry's newer word is still in flight, takes that word in place of a
macro read, and the unit writes the word back later. At most one entry of
each table is held so. A dedupe command waits while a CLOSE or DETACH is in
the two stages ahead of it, so that a reference count falls before a later
DICT_LOAD reads it. A command on another flow right behind such a pair can wait
one cycle for that write. CLOSE and DETACH read the dictionary reference from
the context one cycle before the dedupe entry, so a dedupe command right
behind them waits one cycle. Every accepted command, rejected or not, counts
in COMMANDS.

A flow command's decision is registered and goes to the lanes, the append
unit and the slot directory in the next cycle, with the command's number, the
open and attached state it found and what it changed. The directory marks the
flow's slot closing on a CLOSE and updates its attachment on ATTACH and
DETACH in that cycle. The miss handler reads no context whose command word is
between the access stage and the table, so a slot it allocates always starts
from the newest decision. Dictionary frees go to the directory as notices in
command order, and an ATTACH waits until the directory has taken any
dictionary free that a DICT_LOAD or DICT_DROP sent before it (rule 11).

9.5 AXI4 master limits
----------------------

At most 32 writes and 16 read bursts are outstanding. A spill accepted in the
same cycle as a read counts as before it. W may lead AW, beats are counted
from the request's length, and ``axi_rlast``, ``axi_rid`` and ``axi_bid`` are
not read. A write error and a read error in the same cycle both count in
that cycle, and AXI_ERR_ADDR then takes the write's address.

10. Dictionary sharing
======================

In the final drop a dictionary can own a slot. The slot holds the last
``TAIL_LINES`` lines of the dictionary, its end is the dictionary's length,
and it is pinned while it holds the dictionary. At most ``NUM_SLOTS - 8``
slots hold dictionaries (rule 6), and a further dictionary is read by
refetch, as in the base.

Each flow slot holds its owner's dictionary reference, loaded at allocation
and updated by ATTACH and DETACH. In L1 every slot also checks the dictionary
line of a dictionary read against its range. In L1 the flow match selects the
flow slot's reference and attachment, which are registered with the hit
vector. In L2 each dictionary slot in range compares its owner with that
reference, so a hit in a dictionary slot adds no stage. A dictionary read of a flow that
has no slot, or whose dictionary has no slot, is a slow read, and the miss
handler then allocates the dictionary's slot if the cap allows. A dictionary
read does not allocate a slot for its flow, so a flow that only reads its
dictionary and never its own history keeps reading the dictionary by
refetch.

11. Ordering rules
==================

These rules are the block's protocol. The message model and the pipeline
model check them (section 12).

1. A lane never reads a line whose fill or refetch is still in flight, and a
   hit needs the line's group to be inside the slot's tail range.
2. Every DRAM read waits until every spill accepted before it has its write
   response.
3. Misses to one owner allocate one slot, in whatever cycles they arrive.
4. Two misses in consecutive cycles never take the same victim: a victim is
   reserved, neither invalid nor eligible, until its new entry is written.
5. A slot is eligible as victim only when no fill is in flight for it, no read
   that matched it is in L0 to L4, no pending bit is set and no lane's append
   register holds a flow that the slot matches (a closing slot matches none),
   and it is not pinned. When no slot is eligible the miss waits. Fill data
   carries its allocation, and data for another allocation is dropped.
6. In the final drop, at most ``NUM_SLOTS - 8`` slots hold dictionaries.
7. A fill or refetch that ends in an AXI4 error response ends the in-flight
   state, and a refetch returns ``lane_rsp_error``.
8. Closing a flow releases its slot once its accepted appends are written and
   spilled and its reads in the pipeline complete. CLOSE completes when the
   flow's slot is invalid, and later commands wait for it.
9. An append takes the oldest group out of the tail range at its acceptance,
   and its write waits while a read that matched that row waits in L1.
10. A fill line is written only while it is in the tail range and below the
    end that the fill was issued for, so a fill never replaces an append.
11. A dictionary slot is released before its dedupe entry can be reused.
12. While the context shows a slot, the miss handler classifies a slow read
    against that slot's end, and a line still pending there returns an error.

12. Protocol models
===================

Two Murphi models check the rules, and ``make model`` runs them, each under
five minutes. The message model has two slots, three flows, a reading and an
appending lane, a tail of two lines and an AXI4 slave that answers reads
ahead of writes and delays write responses (4.4 million states). The
pipeline model steps the directory pipeline cycle by cycle with two lanes, two
slots, three flows and two banks (11.9 million states). Both models check
that an owner holds at most one slot, that a read returns the newest appended
data of its line, that no DRAM read overtakes a spill of the same line, and
that nothing deadlocks.

The models found seven cases that the first form of the rules allowed. Each
is now part of the rules above: a fill that overwrites an append written at
the fill's own end (rule 10), a hit in a row that the fill never wrote (rule
1), a slow read classified on a stale context end (rule 12), a CLOSE followed
by OPEN that gets the old slot's end written back (rule 8), a closing slot
held for ever by an append waiting in a lane (rule 5), a read compared in L0
in the cycle its slot is taken (rule 5), and a second miss that takes a slot
still invalid while the first miss's entry is being written (rule 4). The
models leave out the final drop's dictionary slots, slots of more than one
row, eight lanes and banks, the table timing, commands other than CLOSE and
OPEN, the register file and the resets. The bench drives each of the seven
cases into the RTL by a directed sequence: ``test=append_read`` for rules 10
and 1, ``test=axi_error`` for rule 12, ``test=spill_order`` for rule 8 and
the waiting append of rule 5, and ``test=miss_storm`` for rule 4 and the
read in L0 of rule 5. All four runs passed on both levels in the sign-off of
run 15.

13. Register file
=================

The registers are listed in *hwc interface*, section 5. The table window
reads and writes one context or dedupe entry through the tables' own ports,
at the lowest priority. It bypasses the words that the command unit holds in
flight and the copies of table fields in the slot directory, which is why
*hwc interface*, section 5, allows no window write to the context of an open
flow or to a valid dedupe entry. Miss, eviction, refetch, fill and drop events
reach the counters one cycle after the event.

14. Memories
============

The block has 24 macros, listed in the following table. All have a typical
view only, so they are derated by 10%, and every figure that rests on them is
an estimate.

==============  ===================  =====  ===============  ===========================================
Use             Macro                Count  Size (um)        Organization
==============  ===================  =====  ===============  ===========================================
Tail cache      ``fakeram_256x128``  8      16.72 x 84.0     line *m* of a slot in bank ``m mod 8``
Context table   ``fakeram_256x128``  8      16.72 x 84.0     two contexts a row, macro ``flow[2:0]``
Staging         ``fakeram7_64x256``  4      33.25 x 46.8     spills in two, read beats in two
Dedupe table    ``fakeram_256x64``   4      16.72 x 42.0     one entry a row, macro ``hash[1:0]``
==============  ===================  =====  ===============  ===========================================

The platform's model of the 64x256 macro is an empty stub, and its 256x128
model ORs writes, so the project has its own behavioural model of each macro,
used in simulation in place of the platform's. A model reads the old word on
a write, and its output holds until the next enabled edge.

15. Floorplan
=============

15.1 Outline
------------

The outline is a rectangle whose west side is 1.6 times its north side, the
same for both revisions. Utilization is the standard-cell area of the netlist
at the start of global placement (synthesized cells with their scan flops, and
taps) over the core area outside the macros. The final drop at 16 slots takes
14,326 um2 of such cells, and the macros take 31,505 um2. At the target of 66%
the cells need 21,720 um2 of free core, so the core would be 53,225 um2, or
182.4 x 291.9 um.

The width is the binding budget. The 16 tall macros and the four dedupe
macros stand in six columns of 16.72 um, and the staging macros in one column
of 33.25 um, 133.6 um in all. That leaves 48.8 um for the lane band and the
three shared pin channels. A row of cells needs at least 14 um beside a macro
to get taps, which takes 15.3 um for the lane band and 16.5 um for a channel
with its halos, so at most two of the four strips can hold rows at 182.4 um.
Three arrangements at that outline were placed and routed globally (the first floorplan run):
rows in the lane band alone, in the lane band and the tail channel, and in the
lane band and the staging channel. Each packed its rows to 90%, and the router
foresaw that none would route.

The outline was therefore widened in the least step that routes, to a core of
202.7 x 324.3 um (die 207.0 x 328.6 um), with rows in the lane band (19.65 um)
and in every channel (16.5 um). The final drop then started at 42.3% and the
base at 41.1%. With the register stages added since, they start at 56.0% and
53.0% (runs 15 and 16), against targets of 66% and 61%.

The frozen netlist's 66% outline is a core of 194.5 x 311.3 um (die 198.8 x
315.6 um, 62,756 um2), where the seven columns leave 60.9 um for the four
strips. Three arrangements were placed and routed globally there (run 17).
The best, with rows in the lane band and the tail and context channels and
a staging channel of wires only, placed both levels within the placement
goal and routed the final drop without overflow, but the base overflowed on
eight gcell edges at the first tail column's pin edge. The outline therefore
stays as built above, and both utilization targets and the die area goal
of 62,800 um2 are listed as missed.

15.2 Columns and channels
-------------------------

The floorplan follows the data flow from west to east, as the following table
lists. Macros are placed by script in R0 or MY only, with their pins facing
the lane band or a shared channel, and stand flush with the south edge of the
core.

==========  ========================================  ==========  ==============
Strip       Content                                   Width (um)  Pins face
==========  ========================================  ==========  ==============
lane band   lane registers, slot directory            19.65
column 1    tail banks 0 to 2 (R0)                    16.72       lane band
column 2    tail banks 3 to 5 (MY), back to back      16.72       tail channel
tail        bank-side registers, write queues         16.5
column 3    tail banks 6 and 7, context 0 (R0)        16.72       tail channel
column 4    context 1 to 3 (MY)                       16.72       context channel
context     context pipeline                          16.5
column 5    context 4 to 6 (R0)                       16.72       context channel
column 6    context 7, dedupe 0 to 3 (MY)             16.72       staging channel
staging     dedupe and staging registers              16.5
column 7    spill and read staging (R0)               33.25       staging channel
==========  ========================================  ==========  ==============

The strip above the columns holds the command unit, the register slave, the
miss handler and the context pipeline. Read and write data cross the columns
over the macros on M5 to M7.

Over a macro, M6 is the only free east-west layer, so the wires from the lane
band to the tail channel also need a passage at M2 and M4. Columns 1 and 2
therefore have a row channel of 17.28 um between their first and second
macros. The channel holds rows, and its height is a multiple of 2.16 um
(eight rows and 45 M4 pitches), so the macros above it keep their pins on
the M4 tracks. Macros of one column stand 0.288 um apart (six M4 pitches),
because M4 pins that reach a macro edge break the spacing rule against the
next macro's pins when the two abut.

15.3 Power grid and clocks
--------------------------

The power grid has followpin rails on M1 and M2, M5 and M6 straps over the
whole core, the macros joined from their M4 pins to the M5 straps, and a mesh
on M8 and M9 that carries the supply pins. Signal routing stays on M1 to M7.
Both clocks enter at the north middle. The trees are built of LVT buffers
(BUFx4 to BUFx16f), which give an insertion at SS of 363 ps (base) and
391 ps (final drop) with a spread of 45 and 46 ps (run 22; 32 and 36 ps in
run 16, before the long macro nets were held to M4 to M7), where RVT
buffers gave 514 and 436 ps. Each macro's clock pin hangs on the register
tree at a point about 30 ps ahead of the registers' mean arrival, so the
hold of about 50 ps at the macro inputs needs few buffers. After the tree
each scan chain is regrouped by the tree's leaves, so that most shift hops
join flops of one leaf and need no hold buffer. The block repairs hold to
7 ps in its last step, so that at least 5 ps remain for timing at the top.

16. Size
========

The plan estimated 80,000 cells for the base and 86,000 for the final drop.
The first synthesis (run 01) counted 89,667 and 91,679 cells at 16 slots,
104,768 and 108,205 at 24, and 113,117 and 121,932 at 32. Sixteen slots came
nearest the estimate, so ``NUM_SLOTS`` is 16. Each tail then holds 16 rows of
every bank, 128 lines or 2 KB, and the read bandwidth is unchanged.

With the register stages of runs 09 and 11 and the changes since, the design
synthesizes to 110,301 cells for the base and 117,730 for the final drop at
16 slots (run 15), besides the 24 macros. These counts are the design's size
and replace the estimate. The following table shows where the cells go in
the synthesized netlists of run 15. A flip-flop is counted with the unit that
its instance name carries. Other cells have no unit in their names, so each
is counted with the unit of the nearest flip-flop or macro that it drives.

=====================================  ========  ==========  ========  ==========
Unit                                   hwc       flip-flops  hwc_dict  flip-flops
=====================================  ========  ==========  ========  ==========
Slot directory                         26,716    2,145       32,495    2,539
Spill and fill, with staging control   20,270    5,920       20,350    5,920
Tail banks, eight                      19,643    6,360       19,614    6,360
Lane ports, eight                      13,365    2,688       13,596    2,696
Context table                          10,484    1,360       10,129    1,360
Command unit                           4,233     1,047       4,838     1,227
Dedupe table                           2,786     573         3,048     585
Miss handler                           2,768     347         3,162     358
Append commit                          2,725     989         2,754     989
Register file                          2,231     523         2,241     523
Crossbar                               2,023     448         2,385     448
Register stages between units          1,650     908         1,653     908
Eviction order                         577       136         624       136
Register crossing                      485       206         492       206
Register front end                     220       79          222       79
Reset synchronizers and unit resets    75        37          77        37
Ties and buffers of fixed AXI4 fields  50        0           50        0
Total                                  110,301   23,766      117,730   24,371
=====================================  ========  ==========  ========  ==========

Flip-flops are 21.5% of the base's cells and 20.7% of the final drop's. Of
the final drop's 7,429 further cells, 5,779 are in the slot directory, which
holds the dictionary compare.

Sign-off holds a locked cells figure of 160,000 for the base and 172,000 for
the final drop. It is a ceiling set at twice the estimate, not a planned
size, and the size check of sign-off passes under it in run 15.
