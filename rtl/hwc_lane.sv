// ============================================================================
// hwc_lane.sv : lane read pipeline and response registers
// ============================================================================

module hwc_lane
  import hwc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic                clearing,

  // Read request port
  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [FLOW_W-1:0]   rd_flow,
  input  logic [OFFSET_W-1:0] rd_offset,

  // Compare input
  output logic                cmp_valid,
  output logic [FLOW_W-1:0]   cmp_flow,
  output logic [LINE_W-1:0]   cmp_line,
  output logic                cmp_dict,
  output logic                cmp_dict_ok,
  output logic                l1_advance,
  output logic                l1_take_moving,
  output logic                l1_take_waiting,
  output logic                l1_keep_waiting,

  // L1 request and L2 stage
  output logic [LINE_W-1:0]   l1_line,
  output logic                l1_dict,
  input  logic                l1_err,
  input  logic                l2_hit,
  input  logic [ROW_W-1:0]    l2_row_in,
  output logic                rq_valid,
  output logic [BANK_W-1:0]   rq_bank,
  output logic                rq_own,
  output logic [4:0]          rq_group,
  input  logic                rd_grant,
  output logic [ROW_W-1:0]    l2_row,
  input  logic [DATA_W-1:0]   bank_data,

  // Slow entry
  output logic                sl_valid,
  output logic [FLOW_W-1:0]   sl_flow,
  output logic [LINE_W-1:0]   sl_line,
  output logic                sl_dict,
  output logic                sl_dict_ok,
  output logic                sl_marked,
  output logic                sl_was_open,
  output logic                sl_was_attached,
  input  logic                sr_valid,
  input  logic                sr_error,
  input  logic [DATA_W-1:0]   sr_data,
  output logic                drained,

  // Commands in flight and decided
  input  logic [SEQ_W-1:0]    cmd_seq,
  input  cmd_flow_t [IN_FLIGHT-1:0] in_flight,
  input  cmd_done_t           done,
  input  logic [FLOW_W-1:0]   order_flow,
  output logic                late_any,
  output logic                late_open_same,
  output logic                late_dict_same,
  output logic                late_new_open,
  output logic                late_new_dict,

  // Response port
  output logic                rsp_valid,
  output logic [DATA_W-1:0]   rsp_data,
  output logic                rsp_error,
  output logic                rsp_hit
);

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              dict;
    logic              dict_ok;
    logic [LINE_W-1:0] line;
  } request_t;

  // Order marks of a request
  // seq is the number of the oldest command that may be younger than the
  // request. The first younger command of the request's flow records the
  // state it found, and later ones mark a CLOSE or DETACH.
  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic              marked;
    logic              was_open;
    logic              was_attached;
    logic              closed;
    logic              detached;
  } mark_t;

  function automatic logic younger(input logic [SEQ_W-1:0] command, input logic [SEQ_W-1:0] request);
    logic [SEQ_W-1:0] ahead;
    ahead = command - request;
    return !ahead[SEQ_W-1];
  endfunction

  function automatic mark_t seen(input mark_t mark, input logic [FLOW_W-1:0] flow, input cmd_done_t decided);
    mark_t next;
    next = mark;
    if (decided.valid && younger(decided.seq, mark.seq)) begin
      next.seq = decided.seq + 1'b1;
      if (decided.flow_op && decided.flow == flow) begin
        if (!mark.marked) begin
          next.marked       = 1'b1;
          next.was_open     = decided.was_open;
          next.was_attached = decided.was_attached;
        end
        next.closed   = mark.closed || decided.closed;
        next.detached = mark.detached || decided.detached || decided.closed;
      end
    end
    return next;
  endfunction

  // A read whose window a CLOSE has left, or whose dictionary a DETACH or
  // CLOSE has left, still to be answered from them
  function automatic logic late_own(input mark_t mark);
    return mark.marked && mark.was_open && mark.closed;
  endfunction

  function automatic logic late_dict(input mark_t mark, input logic dict);
    return dict && mark.marked && mark.was_attached && mark.detached;
  endfunction

  // ==========================================================================
  // L0, two entries so that ready can come from a flop
  // ==========================================================================

  request_t   q0;
  request_t   q1;
  request_t   incoming;
  logic [1:0] count;
  logic       push;
  logic       pop;
  logic [1:0] count_next;
  logic       ready_q;
  logic       rd_ready_q;
  logic       ready_next;

  assign incoming.flow    = rd_flow;
  assign incoming.dict    = rd_offset[23];
  assign incoming.dict_ok = rd_offset[22:16] == '0;
  assign incoming.line    = rd_offset[23] ? LINE_W'(rd_offset[15:4]) : rd_offset[22:4];

  assign push       = rd_valid && ready_q;
  assign count_next = count + 2'(push) - 2'(pop);

  // Ready has two copies, one by the pin and one by the entries
  assign ready_next = enable && !clearing && (count != 2'd2 || pop) && (count == 2'd0 || !push || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      ready_q    <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      count      <= count_next;
      ready_q    <= ready_next;
      rd_ready_q <= ready_next;
    end
  end

  // Both entries load whenever they hold nothing, so that neither the input
  // valid nor the late pop reaches the second entry's enable
  always_ff @(posedge clk) begin
    if (pop) begin
      q0 <= (count == 2'd2) ? q1 : incoming;
    end else if (count == 2'd0) begin
      q0 <= incoming;
    end
    if (count != 2'd2) q1 <= incoming;
  end

  assign rd_ready = rd_ready_q;

  // ==========================================================================
  // L1
  // ==========================================================================

  request_t l1_q;
  request_t cmp_q;
  request_t cmp_next;
  request_t moving;
  logic     cmp_valid_q;
  logic     l1_valid_q;
  logic     hold_q;
  logic     slow_q;
  logic     recompare;
  logic     slow;
  logic     advance;
  logic     moves;
  logic     stays;
  logic     stays_wait;
  logic     pop_go;
  logic     pop_wait;
  logic     l1_wait_q;
  logic     refused;
  logic     error;

  // A request held in L1 is compared again in place of the next one. hold_q
  // is only set while L1 is valid.
  assign recompare = hold_q;

  // Compare register
  // The request compared in the next cycle is chosen here and registered, so
  // the compare array starts from flops. The bank grant is the last select.
  assign moving   = (hold_q && count != 2'd0) ? q0 : ((count == 2'd2) ? q1 : incoming);
  assign cmp_next = stays ? l1_q : moving;

  always_ff @(posedge clk) begin
    if (!rst_n) cmp_valid_q <= 1'b0;
    else        cmp_valid_q <= stays || count_next != 2'd0;
  end

  always_ff @(posedge clk) begin
    cmp_q <= cmp_next;
  end

  assign cmp_valid   = cmp_valid_q;
  assign cmp_flow    = cmp_q.flow;
  assign cmp_line    = cmp_q.line;
  assign cmp_dict    = cmp_q.dict;
  assign cmp_dict_ok = cmp_q.dict_ok;

  assign rq_valid = l1_valid_q && !slow_q && !l1_wait_q && !refused && l2_hit;
  assign rq_bank  = l1_q.line[BANK_W-1:0];
  assign rq_own   = !l1_q.dict;
  assign rq_group = l1_q.line[7:3];
  assign error    = l1_err || refused;
  assign slow     = !l2_hit && !error;

  // Bank grant last
  // A grant is only given to a valid hit in L1. The pop and the hold are
  // formed for a grant and without one from the earlier terms, and the grant,
  // which comes last out of the bank arbitration, only selects.
  assign moves      = l1_valid_q && !slow_q && !l1_wait_q && (error || !l2_hit);
  assign advance    = rd_grant || moves;
  assign stays_wait = l1_valid_q && !moves;
  assign pop_go     = !recompare && count != 2'd0;
  assign pop_wait   = !recompare && count != 2'd0 && (moves || !l1_valid_q);
  assign stays      = rd_grant ? 1'b0 : stays_wait;
  assign pop        = rd_grant ? pop_go : pop_wait;

  // L1 result controls
  // The compare result is loaded under advance as the last select, because
  // advance waits for the bank grant. The other terms come from flops.
  assign l1_advance      = advance;
  assign l1_take_moving  = !recompare && count != 2'd0;
  assign l1_take_waiting = l1_valid_q ? recompare : count != 2'd0;
  assign l1_keep_waiting = l1_valid_q && !recompare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid_q <= 1'b0;
      hold_q     <= 1'b0;
    end else begin
      l1_valid_q <= pop || stays;
      hold_q     <= stays;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) l1_q <= q0;
  end

  assign l1_line = l1_q.line;
  assign l1_dict = l1_q.dict;

  // ==========================================================================
  // Slow entry
  // ==========================================================================

  request_t sl_q;

  always_ff @(posedge clk) begin
    if (!rst_n)                 slow_q <= 1'b0;
    else if (moves && slow)     slow_q <= 1'b1;
    else if (sr_valid)          slow_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (moves && slow) sl_q <= l1_q;
  end

  assign sl_valid   = slow_q;
  assign sl_flow    = sl_q.flow;
  assign sl_line    = sl_q.line;
  assign sl_dict    = sl_q.dict;
  assign sl_dict_ok = sl_q.dict_ok;

  // ==========================================================================
  // Order against commands
  // ==========================================================================

  mark_t      fresh;
  mark_t      q0_mark;
  mark_t      q1_mark;
  mark_t      l1_mark;
  mark_t      sl_mark;
  mark_t      q0_seen;
  mark_t      q1_seen;
  mark_t      l1_seen;
  mark_t      sl_seen;
  mark_t      q0_mark_next;
  mark_t      q1_mark_next;
  mark_t      l1_mark_next;
  mark_t      sl_mark_next;
  logic [SEQ_W-1:0] cmp_seq_q;
  logic [SEQ_W-1:0] cmp_seq_next;

  assign fresh   = '{seq: cmd_seq, default: '0};
  assign q0_seen = seen(q0_mark, q0.flow, done);
  assign q1_seen = seen(q1_mark, q1.flow, done);
  assign l1_seen = seen(l1_mark, l1_q.flow, done);
  assign sl_seen = seen(sl_mark, sl_q.flow, done);

  // The marks follow their requests through L0, L1 and the slow entry
  assign q0_mark_next = pop ? ((count == 2'd2) ? q1_seen : fresh) : ((count == 2'd0) ? fresh : q0_seen);
  assign q1_mark_next = (count != 2'd2) ? fresh : q1_seen;
  assign l1_mark_next = pop ? q0_seen : l1_seen;
  assign sl_mark_next = (moves && slow) ? l1_seen : sl_seen;
  assign cmp_seq_next = stays ? l1_seen.seq
                      : (hold_q && count != 2'd0) ? q0_seen.seq
                      : (count == 2'd2) ? q1_seen.seq
                      : cmd_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q0_mark   <= '0;
      q1_mark   <= '0;
      l1_mark   <= '0;
      sl_mark   <= '0;
      cmp_seq_q <= '0;
    end else begin
      q0_mark   <= q0_mark_next;
      q1_mark   <= q1_mark_next;
      l1_mark   <= l1_mark_next;
      sl_mark   <= sl_mark_next;
      cmp_seq_q <= cmp_seq_next;
    end
  end

  // A read waits in L1 while a command of its flow accepted before it is in
  // flight, and takes the state after it. The compare register's request is
  // checked a cycle ahead, like its slot compare.
  logic older_command;

  always_comb begin
    older_command = 1'b0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (in_flight[i].valid && in_flight[i].flow == cmp_q.flow && !younger(in_flight[i].seq, cmp_seq_q))
        older_command = 1'b1;
    end
  end

  // Loaded like the slot directory's L1 results: from the compare when L1
  // takes a request or the compare holds L1's own request again, and kept
  // in the cycles between, when the compare register holds the next one
  always_ff @(posedge clk) begin
    if (!rst_n)                l1_wait_q <= 1'b0;
    else if (advance)          l1_wait_q <= l1_take_moving && older_command;
    else if (l1_take_waiting)  l1_wait_q <= older_command;
    else if (!l1_keep_waiting) l1_wait_q <= 1'b0;
  end

  // A read accepted while its flow was closed, or a dictionary read accepted
  // while its flow was not attached, is answered with an error in L1
  assign refused = l1_mark.marked && (!l1_mark.was_open || (l1_q.dict && !l1_mark.was_attached));

  assign sl_marked       = sl_mark.marked;
  assign sl_was_open     = sl_mark.was_open;
  assign sl_was_attached = sl_mark.was_attached;

  // Reads still to be answered from a window or dictionary that a CLOSE or
  // DETACH has left, with this cycle's decision applied, so that the command
  // unit sees a decision's marks two cycles after it. A read that leaves in
  // this cycle is still counted, which keeps the late bank grant out.
  logic [3:0] late_valid;
  logic [3:0] late_open;
  logic [3:0] late_dict_read;
  logic [3:0] late_flow_same;

  assign late_valid     = {slow_q, l1_valid_q, count == 2'd2, count != 2'd0};
  assign late_open      = {late_own(sl_seen), late_own(l1_seen), late_own(q1_seen), late_own(q0_seen)};
  assign late_dict_read = {late_dict(sl_seen, sl_q.dict), late_dict(l1_seen, l1_q.dict),
                           late_dict(q1_seen, q1.dict), late_dict(q0_seen, q0.dict)};
  assign late_flow_same = {sl_q.flow == order_flow, l1_q.flow == order_flow,
                           q1.flow == order_flow, q0.flow == order_flow};

  // Reads that this cycle's decision leaves, which the command unit records
  // by the decided flow
  logic [3:0] new_open;
  logic [3:0] new_dict;

  assign new_open = {late_own(sl_seen) && !late_own(sl_mark), late_own(l1_seen) && !late_own(l1_mark),
                     late_own(q1_seen) && !late_own(q1_mark), late_own(q0_seen) && !late_own(q0_mark)};
  assign new_dict = {late_dict(sl_seen, sl_q.dict) && !late_dict(sl_mark, sl_q.dict),
                     late_dict(l1_seen, l1_q.dict) && !late_dict(l1_mark, l1_q.dict),
                     late_dict(q1_seen, q1.dict) && !late_dict(q1_mark, q1.dict),
                     late_dict(q0_seen, q0.dict) && !late_dict(q0_mark, q0.dict)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_any       <= 1'b0;
      late_open_same <= 1'b0;
      late_dict_same <= 1'b0;
      late_new_open  <= 1'b0;
      late_new_dict  <= 1'b0;
    end else begin
      late_any       <= |(late_valid & (late_open | late_dict_read));
      late_open_same <= |(late_valid & late_open & late_flow_same);
      late_dict_same <= |(late_valid & late_dict_read & late_flow_same);
      late_new_open  <= |(late_valid & new_open);
      late_new_dict  <= |(late_valid & new_dict);
    end
  end

  // ==========================================================================
  // L2 to L4
  // ==========================================================================

  logic              l2_valid_q;
  logic              l2_err_q;
  logic [ROW_W-1:0]  l2_row_q;
  logic              l3_valid_q;
  logic              l3_err_q;
  logic              l4_valid_q;
  logic              l4_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
      l3_valid_q <= 1'b0;
      l4_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= advance && !slow;
      l3_valid_q <= l2_valid_q;
      l4_valid_q <= l3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    l2_err_q  <= error;
    l2_row_q  <= l2_row_in;
    l3_err_q  <= l2_err_q;
    l4_err_q  <= l3_err_q;
  end

  assign l2_row  = l2_row_q;

  // Drained flag, from a register
  // It is read only while this lane waits for a slow response, and then no
  // read can enter L2, so once set it stays set and a cycle of delay is safe.
  logic drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) drained_q <= 1'b1;
    else        drained_q <= !l2_valid_q && !l3_valid_q && !l4_valid_q;
  end

  assign drained = drained_q;

  // ==========================================================================
  // L5 response
  // ==========================================================================

  logic              rsp_valid_q;
  logic              rsp_error_q;
  logic              rsp_hit_q;
  logic [DATA_W-1:0] rsp_data_q;
  logic              sr_valid_q;
  logic              sr_error_q;

  // A slow response is answered one cycle after sr_valid, when its line
  // arrives from the shared register. The lane is drained, so no hit meets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_valid_q <= 1'b0;
      sr_error_q <= 1'b0;
    end else begin
      sr_valid_q <= sr_valid;
      sr_error_q <= sr_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
      rsp_hit_q   <= 1'b0;
    end else begin
      rsp_valid_q <= l4_valid_q || sr_valid_q;
      rsp_hit_q   <= l4_valid_q && !l4_err_q;
      if (l4_valid_q) begin
        rsp_error_q <= l4_err_q;
      end else if (sr_valid_q) begin
        rsp_error_q <= sr_error_q;
      end
    end
  end

  // The line register is loaded every cycle, with zero unless a line arrives,
  // and has no reset. Its two selects are flops of their own, so neither the
  // valids nor the errors reach the 128 data inputs through a mux chain. Each
  // 16-bit slice has its own copy of both selects, which the placer can put
  // beside that slice's flops.
  localparam int SLICES  = 8;
  localparam int SLICE_W = DATA_W / SLICES;

  logic [SLICES-1:0] take_bank_q;
  logic [SLICES-1:0] take_slow_q;

  // The selects have no reset. Their inputs are low in reset, so they clear
  // at the first edge and the line register at the second.
  always_ff @(posedge clk) begin
    take_bank_q <= {SLICES{l3_valid_q && !l3_err_q}};
    take_slow_q <= {SLICES{sr_valid && !sr_error}};
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    always_ff @(posedge clk) begin
      rsp_data_q[i*SLICE_W +: SLICE_W] <= (bank_data[i*SLICE_W +: SLICE_W] & {SLICE_W{take_bank_q[i]}})
                                          | (sr_data[i*SLICE_W +: SLICE_W] & {SLICE_W{take_slow_q[i]}});
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;
  assign rsp_error = rsp_error_q;
  assign rsp_hit   = rsp_hit_q;

endmodule
