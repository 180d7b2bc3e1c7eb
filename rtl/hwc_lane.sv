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
  output logic                l2_grant,
  output logic [ROW_W-1:0]    l2_row,
  output logic [BANK_W-1:0]   l4_bank,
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

  assign incoming.flow    = rd_flow;
  assign incoming.dict    = rd_offset[23];
  assign incoming.dict_ok = rd_offset[22:16] == '0;
  assign incoming.line    = rd_offset[23] ? LINE_W'(rd_offset[15:4]) : rd_offset[22:4];

  assign push       = rd_valid && ready_q;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      ready_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= enable && !clearing && count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      q0 <= (count == 2'd2) ? q1 : incoming;
    end else if (push && count == 2'd0) begin
      q0 <= incoming;
    end
    if (push && (count_next == 2'd2)) q1 <= incoming;
  end

  assign rd_ready = ready_q;

  // ==========================================================================
  // L1
  // ==========================================================================

  request_t l1_q;
  logic     l1_valid_q;
  logic     hold_q;
  logic     slow_q;
  logic     recompare;
  logic     slow;
  logic     advance;

  // A request held in L1 is compared again in place of the next one
  assign recompare = l1_valid_q && hold_q;
  assign cmp_valid = recompare || count != 2'd0;
  assign cmp_flow  = recompare ? l1_q.flow : q0.flow;
  assign cmp_line  = recompare ? l1_q.line : q0.line;
  assign cmp_dict  = recompare ? l1_q.dict : q0.dict;
  assign cmp_dict_ok = recompare ? l1_q.dict_ok : q0.dict_ok;

  assign rq_valid = l1_valid_q && !slow_q && l2_hit;
  assign rq_bank  = l1_q.line[BANK_W-1:0];
  assign rq_own   = !l1_q.dict;
  assign rq_group = l1_q.line[7:3];
  assign slow     = !l2_hit && !l1_err;
  assign advance  = l1_valid_q && !slow_q && (l1_err || slow || rd_grant);

  assign pop     = !recompare && count != 2'd0 && (advance || !l1_valid_q);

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
      l1_valid_q <= pop || (l1_valid_q && !advance);
      hold_q     <= l1_valid_q && !advance;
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
    else if (advance && slow)   slow_q <= 1'b1;
    else if (sr_valid)          slow_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (advance && slow) sl_q <= l1_q;
  end

  assign sl_valid   = slow_q;
  assign sl_flow    = sl_q.flow;
  assign sl_line    = sl_q.line;
  assign sl_dict    = sl_q.dict;
  assign sl_dict_ok = sl_q.dict_ok;

  // ==========================================================================
  // L2 to L4
  // ==========================================================================

  logic              l2_valid_q;
  logic              l2_err_q;
  logic [BANK_W-1:0] l2_bank_q;
  logic [ROW_W-1:0]  l2_row_q;
  logic              l3_valid_q;
  logic              l3_err_q;
  logic [BANK_W-1:0] l3_bank_q;
  logic              l4_valid_q;
  logic              l4_err_q;
  logic [BANK_W-1:0] l4_bank_q;

  assign l2_grant = advance && rd_grant;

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
    l2_bank_q <= rq_bank;
    l2_row_q  <= l2_row_in;
    l3_err_q  <= l2_err_q;
    l3_bank_q <= l2_bank_q;
    l4_err_q  <= l3_err_q;
    l4_bank_q <= l3_bank_q;
  end

  assign l2_row  = l2_row_q;
  assign l4_bank = l4_bank_q;
  assign drained = !l2_valid_q && !l3_valid_q && !l4_valid_q;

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
  // valids nor the errors reach the 128 data inputs through a mux chain.
  logic take_bank_q;
  logic take_slow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_bank_q <= 1'b0;
      take_slow_q <= 1'b0;
    end else begin
      take_bank_q <= l3_valid_q && !l3_err_q;
      take_slow_q <= sr_valid && !sr_error;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= (bank_data & {DATA_W{take_bank_q}}) | (sr_data & {DATA_W{take_slow_q}});
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;
  assign rsp_error = rsp_error_q;
  assign rsp_hit   = rsp_hit_q;

endmodule
