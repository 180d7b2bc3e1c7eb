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
  input  logic                sr_valid,
  input  logic                sr_error,
  input  logic [DATA_W-1:0]   sr_data,
  output logic                drained,

  // Reads older than the command in the request stage
  input  logic                order_mark,
  input  logic [FLOW_W-1:0]   order_flow,
  output logic                older,
  output logic                older_same,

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

  assign rq_valid = l1_valid_q && !slow_q && l2_hit;
  assign rq_bank  = l1_q.line[BANK_W-1:0];
  assign rq_own   = !l1_q.dict;
  assign rq_group = l1_q.line[7:3];
  assign slow     = !l2_hit && !l1_err;

  // Bank grant last
  // A grant is only given to a valid hit in L1. The pop and the hold are
  // formed for a grant and without one from the earlier terms, and the grant,
  // which comes last out of the bank arbitration, only selects.
  assign moves      = l1_valid_q && !slow_q && (l1_err || !l2_hit);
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
  // Reads older than the command
  // ==========================================================================

  // A read held behind a slow one waits for any time and is only checked
  // against its flow when it leaves L1. While the lane is slow, every read it
  // holds as the command unit's request stage takes a new command is marked,
  // the mark moves with the read, and a flow command waits for the marked
  // reads of its flow. A marked read that becomes slow stays marked until its
  // response leaves.
  logic       mark0_q;
  logic       mark1_q;
  logic       mark_l1_q;
  logic       mark_slow_q;
  logic       mark0_next;
  logic       mark1_next;
  logic       mark_l1_next;
  logic       mark_slow_next;
  logic       slow_next;
  logic [3:0] same;
  logic       older_q;
  logic       older_same_q;

  assign slow_next = (moves && slow) || (slow_q && !sr_valid);

  always_comb begin
    if (order_mark) begin
      mark0_next     = slow_next && count_next != 2'd0;
      mark1_next     = slow_next && count_next == 2'd2;
      mark_l1_next   = slow_next && (pop || stays);
      mark_slow_next = slow_next;
    end else begin
      mark0_next     = pop ? (count == 2'd2 && mark1_q) : (count != 2'd0 && mark0_q);
      mark1_next     = count == 2'd2 && !pop && mark1_q;
      mark_l1_next   = pop ? mark0_q : (stays && mark_l1_q);
      mark_slow_next = (moves && slow) ? mark_l1_q : (mark_slow_q && !sr_valid);
    end
  end

  assign same[0] = mark0_q && q0.flow == order_flow;
  assign same[1] = mark1_q && q1.flow == order_flow;
  assign same[2] = mark_l1_q && l1_q.flow == order_flow;
  assign same[3] = mark_slow_q && sl_q.flow == order_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark0_q      <= 1'b0;
      mark1_q      <= 1'b0;
      mark_l1_q    <= 1'b0;
      mark_slow_q  <= 1'b0;
      older_q      <= 1'b0;
      older_same_q <= 1'b0;
    end else begin
      mark0_q      <= mark0_next;
      mark1_q      <= mark1_next;
      mark_l1_q    <= mark_l1_next;
      mark_slow_q  <= mark_slow_next;
      older_q      <= mark0_next || mark1_next || mark_l1_next || mark_slow_next;
      older_same_q <= |same;
    end
  end

  assign older      = older_q;
  assign older_same = older_same_q;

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
    l2_err_q  <= l1_err;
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
