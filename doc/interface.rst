==========================================================
hwc interface
==========================================================

1. Ports
========

Every port name begins with the prefix of its interface. Lane signals are
vectors indexed by lane, with lane *n* at bits ``[n*W +: W]`` of a field of
width *W*. The following table lists the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - 
     - fabric reset, active low, asynchronous assertion
   * - ``lane_rd_valid``
     - in
     - 8
     - clk
     - read request valid
   * - ``lane_rd_ready``
     - out
     - 8
     - clk
     - read request ready
   * - ``lane_rd_flow``
     - in
     - 8x12
     - clk
     - flow number
   * - ``lane_rd_offset``
     - in
     - 8x24
     - clk
     - byte offset; bit 23 selects the dictionary
   * - ``lane_rsp_valid``
     - out
     - 8
     - clk
     - response valid, one cycle, no backpressure
   * - ``lane_rsp_data``
     - out
     - 8x128
     - clk
     - the line
   * - ``lane_rsp_error``
     - out
     - 8
     - clk
     - the read has no data
   * - ``lane_ap_valid``
     - in
     - 8
     - clk
     - append valid
   * - ``lane_ap_ready``
     - out
     - 8
     - clk
     - append ready
   * - ``lane_ap_flow``
     - in
     - 8x12
     - clk
     - flow number
   * - ``lane_ap_data``
     - in
     - 8x128
     - clk
     - the line
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - clk
     - command ready
   * - ``cmd_data``
     - in
     - 64
     - clk
     - command
   * - ``axi_aw*``
     - out/in
     - 
     - clk
     - write address: id, addr, len, size, burst
   * - ``axi_w*``
     - out/in
     - 
     - clk
     - write data: data, strb, last
   * - ``axi_b*``
     - in/out
     - 
     - clk
     - write response: id, resp
   * - ``axi_ar*``
     - out/in
     - 
     - clk
     - read address: id, addr, len, size, burst
   * - ``axi_r*``
     - in/out
     - 
     - clk
     - read data: id, data, resp, last
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size, word only
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer done
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - ERROR response
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs

2. Match lanes
==============

2.1 Reads
---------

A read is accepted at an edge where ``lane_rd_valid`` and ``lane_rd_ready``
of its lane are both high. Its request fields must be stable while valid is
high, and a request may be withdrawn before it is accepted. Every accepted
read gets exactly one response on its lane, in request order, as a one-cycle
pulse on ``lane_rsp_valid``. ``lane_rsp_error`` high means the response has no
data, and ``lane_rsp_data`` is then zero.

A read of the flow's own history (offset bit 23 low) of line
``m = offset[22:4]`` returns the data of the append that wrote line *m*, or of
the DRAM copy for lines that were in the window when the flow was opened. With
``end`` the flow's window end, ``d = (end - 1 - m) mod 2^19``:

=============================================  =========================================
Case                                           Response
=============================================  =========================================
flow not open                                  error
``d >= 2^18``                                  error
append of line *m* accepted, not yet written   error
any other                                      the line
=============================================  =========================================

A read that is in flight while an append of its flow waits to be committed
may take ``d`` from the end before or after that append.

A read of a dictionary line (offset bit 23 high) returns line
``offset[15:4]`` of the dictionary that the flow is attached to. It returns an
error when the flow is not open or not attached, when ``offset[22:16]`` is not
zero, and when the line is at or past the dictionary's length.

A read that hits in the tail cache returns six cycles after acceptance
(response sampled at the sixth edge), absent a bank conflict. A read served
from DRAM holds later responses on its lane, and its lane's
``lane_rd_ready`` may stay low until it returns.

An appended line becomes readable once its bank write is done. The bank write
of an accepted append whose flow holds a slot is done within
``CTRL.WRITE_AGE`` + 16 cycles when the AXI4 slave accepts writes. An append
whose flow has no slot, and the appends queued behind it, wait for the
allocation first.

2.2 Appends
-----------

An append is accepted at an edge where ``lane_ap_valid`` and ``lane_ap_ready``
of its lane are both high. It writes line ``end`` of the flow and advances the
end by one. At most one append is accepted in a cycle over all lanes. Two
appends to one flow on different lanes are ordered by their acceptance. An
append to a flow that is not open is dropped and counted as an error event.
An append may be withdrawn before it is accepted.

2.3 Throughput
--------------

Eight reads are served a cycle when the eight lanes hit on eight distinct
banks with no appends or fills. A lane that loses a bank conflict waits one
cycle for each loss, with rotating priority between lanes.

3. Command port
===============

A command is accepted at an edge where ``cmd_valid`` and ``cmd_ready`` are
both high, and it takes effect in the order of acceptance. A command may be
withdrawn before it is accepted. Commands are listed in *hwc: history window
spill and fill controller*, section 9.3. A command that breaks its rule has no
effect, increments CMD_ERRORS, sets IRQ_STATUS.CMD and, if ERR_CODE.VALID is
low, is captured in ERR_CODE, ERR_CMD_LO and ERR_CMD_HI with one of the codes
in the following table.

====  ==============  ===================================================
Code  Name            Cause
====  ==============  ===================================================
1     OPCODE          opcode 7 to 15
2     CLOSED          CLOSE, ATTACH or DETACH of a flow that is not open
3     NO_DICT         ATTACH or DICT_DROP with no valid entry of that hash
4     ATTACHED        ATTACH of an attached flow
5     DETACHED        DETACH of a flow that is not attached
6     DICT_BUSY       DICT_LOAD or DICT_DROP of an entry that has references,
                      or DICT_LOAD of a valid entry with another tag
7     REFS_FULL       ATTACH to an entry with 4,095 references
8     OPENED          OPEN of a flow that is open
====  ==============  ===================================================

Where several causes apply, the code is the first of OPCODE, OPENED, CLOSED,
DETACHED, ATTACHED, NO_DICT, REFS_FULL and DICT_BUSY that applies.

Commands sustain one a cycle when consecutive commands use different context
macros (``flow[2:0]``) and different dedupe macros (``hash[1:0]``), also while
lanes wait for DRAM and appends flow. A stream aimed at one macro runs at one
command per two cycles. Each context access of the block's miss handler can
cost a command stream up to three cycles. A CLOSE waits until the appends of
its flow accepted before it are written. An OPEN or ATTACH of a flow waits
while a read of that flow that must still be answered from the window or
dictionary that an earlier CLOSE or DETACH left has no response, and a
DICT_LOAD or DICT_DROP waits while such a dictionary read through its entry
has no response, as *hwc: history window spill and fill controller*,
section 9.3, lists.

4. AXI4 master
==============

The master uses INCR bursts of 32-byte beats (``axi_awsize`` and
``axi_arsize`` 5) and ID 0 on both channels. Spills are single-beat writes
whose strobes cover the line's half. Fills are bursts of four beats, one group
of eight lines. Refetches are single-beat reads. Bursts never cross a 4 KB
boundary. ``axi_bready`` is always high, and ``axi_rready`` is high whenever
the block is out of reset.

A write response other than OKAY increments AXI_ERRORS, sets IRQ_STATUS.AXI
and captures the address in AXI_ERR_ADDR. A read response other than OKAY
does the same, and returns ``lane_rsp_error`` for a refetch.

Every read waits until every spill accepted before it has received its write
response, so a read of a line always returns the newest spill of it, whatever
order the slave gives to its channels.

The AXI4 slave must be reset together with ``rst_n``.

5. Registers
============

The registers are 32 bits wide and are reached over AHB-Lite with word
transfers. A transfer with ``ahb_hsize`` other than 2, or to an address not in
the following table, gets an ERROR response. Every register lies on the core
side of the clock crossing, and an access while the core is in reset gets an
ERROR response. A read of a write-only field returns 0. A write to an RO
register is ignored and answered OKAY. Bits that the table does not list read
as 0 and ignore writes.

=======  =================  ======  ========  =============================================
Offset   Name               Access  Reset     Fields
=======  =================  ======  ========  =============================================
0x00     ID                 RO      see text  [31:16] 0x4857, [15:8] NUM_SLOTS, [0] dictionary
                                              sharing built
0x04     CTRL               RW      0x0801    [0] ENABLE, [11:8] WRITE_AGE, [16] IRQ_AXI_EN,
                                              [17] IRQ_CMD_EN
0x08     STATUS             RO      0         [0] CLEARING
0x0C     IRQ_STATUS         W1C     0         [0] AXI, [1] CMD
0x10     HITS               RC      0         reads answered with data from the tail cache
0x14     MISSES             RC      0         reads and appends that found no slot
0x18     REFETCHES          RC      0         refetches, including those answered with an
                                              error
0x1C     EVICTIONS          RC      0         slots taken from a valid owner
0x20     FILLS              RC      0         allocations whose fill completed, without
                                              an error response and before any CLOSE of
                                              its flow or release of its dictionary
0x24     SPILLS             RC      0         lines written to DRAM
0x28     COMMANDS           RC      0         commands accepted
0x2C     CMD_ERRORS         RC      0         commands rejected and appends dropped
0x30     AXI_ERRORS         RC      0         AXI4 responses other than OKAY
0x34     ERR_CODE           RW      0         [31] VALID, [3:0] code; a write clears VALID
0x38     ERR_CMD_LO         RO      0         captured command [31:0]
0x3C     ERR_CMD_HI         RO      0         captured command [63:32]
0x40     AXI_ERR_ADDR_LO    RO      0         address [31:0] of the first AXI4 error since
                                              IRQ_STATUS.AXI was last clear (the AW
                                              address of a write, the AR address of a
                                              read burst)
0x44     AXI_ERR_ADDR_HI    RO      0         [7:0] address [39:32], [31] write
0x50     TBL_INDEX          RW      0         [11:0] index, [16] table: 0 context, 1 dedupe,
                                              which ignores index bits [11:10]
0x54     TBL_DATA_LO        RW      0         entry [31:0]
0x58     TBL_DATA_HI        RW      0         entry [63:32]
0x5C     TBL_CTRL           WO      0         [0] read the entry into TBL_DATA, [1] write
                                              TBL_DATA into the entry
=======  =================  ======  ========  =============================================

RC counters count up and wrap at 2^32, and a write of any value clears them.
A read does not clear them, and an event in the cycle of the clearing write
is kept. Dropped appends count in CMD_ERRORS, but they are not captured in
ERR_CODE and do not set IRQ_STATUS.CMD. TBL_CTRL with both bits set exchanges
the entry and TBL_DATA in one access, and with neither bit set the write
completes at once. A new event wins over a write that clears IRQ_STATUS in the
same cycle.
A write to TBL_CTRL completes when the table access is done. A window write
to the context of an open flow or to a valid dedupe entry is not allowed. With
CTRL.ENABLE low, ``lane_rd_ready``, ``lane_ap_ready`` and ``cmd_ready`` stay
low, and work already accepted completes. ``ahb_irq`` is high while
``IRQ_STATUS & {IRQ_CMD_EN, IRQ_AXI_EN}`` is not zero. It follows the core
state within four ``hclk`` cycles.

6. Meeting requests
===================

The following table states the outcome wherever two requests can meet on one
address or resource.

=====================================================  ==============================================
Case                                                   Outcome
=====================================================  ==============================================
Two lanes read one bank in one cycle                   one lane is served, chosen by rotating
                                                       priority; the other waits a cycle
Reads and a write on one bank                          the read wins, unless the write has waited
                                                       ``CTRL.WRITE_AGE`` cycles
A read and an append of one line                       the read returns an error until the append is
                                                       written, then the appended data
A read of the oldest tail line and an append that      the read returns the old line, from the tail
replaces its row                                       or from DRAM, never the new one
A fill and an append of one row                        the append's data stands
Two misses to one flow, any cycles, any lanes          one slot is allocated; both reads are served
Two appends to one flow in one cycle                   one is accepted; the other waits a cycle
A lane request and a command of its flow accepted      served as the flow stood before or after the
at one edge, or the request at the next edge           command
Any other lane request and command of its flow         served in acceptance order: a request accepted
                                                       earlier as its flow stood at its acceptance,
                                                       one accepted later as after the command, for
                                                       any wait for DRAM; ``lane_ap_ready`` and
                                                       ``lane_rd_ready`` may stay low meanwhile
Two commands on one context or dedupe macro            served in order, the second a cycle later
A DRAM read and a spill of one line                    the read returns the spilled data
Dictionary reference count reaching zero               the dictionary's slot is released before the
                                                       entry can be loaded again
Register access while ``rst_n`` is asserted            ERROR response, no effect
Register access in flight when ``rst_n`` asserts       ERROR response, or the core's answer if it
                                                       reached the front end before the reset did;
                                                       no effect on later accesses
Register access in flight when ``hresetn`` asserts     abandoned; the core completes the whole
                                                       access or none of it
Register access right after ``rst_n`` ends             ERROR until the front end has seen the core
                                                       leave reset, about six ``clk`` and four
                                                       ``hclk`` cycles; served normally after that
Register access at or after the first ``hclk``         served, the first with wait states until the
edge after ``hresetn`` rises                           front end is out of reset
Lane or command request in the first cycle after       held by ready low until the clearing walk
``rst_n`` ends                                         ends; then served against closed flows
=====================================================  ==============================================
