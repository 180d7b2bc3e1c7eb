// ============================================================================
// hwc_tail_bank.sv : write queue and bank registers around one macro
// ============================================================================

module hwc_tail_bank
  import hwc_pkg::*;
#(
  parameter int DEPTH = 4
)(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        write_age,

  // Queue pushes, fill before append in one cycle
  input  logic              ap_push,
  input  logic [ROW_W-1:0]  ap_row,
  input  logic [SLOT_W-1:0] ap_slot,
  input  logic [4:0]        ap_group,
  input  logic [DATA_W-1:0] ap_data,
  input  logic              fl_push,
  input  logic [ROW_W-1:0]  fl_row,
  input  logic [SLOT_W-1:0] fl_slot,
  input  logic [DATA_W-1:0] fl_data,
  input  logic              fl_kill,
  output logic              room_ap,
  output logic              room_fl,

  // Head offered to arbitration
  output logic              head_valid,
  output logic              head_aged,
  output logic              head_fill,
  output logic [SLOT_W-1:0] head_slot,
  output logic [4:0]        head_group,
  input  logic              wr_grant,

  // Read granted in the previous cycle
  input  logic              rd_en,
  input  logic [ROW_W-1:0]  rd_row,

  // Write leaving the queue
  output logic              pop,
  output logic              pop_fill,
  output logic [SLOT_W-1:0] pop_slot,

  // Fill lines still queued for one slot
  input  logic              probe_valid,
  input  logic [SLOT_W-1:0] probe_slot,
  output logic              probe_hit,

  output logic [DATA_W-1:0] rdata
);

  localparam int PTR_W = $clog2(DEPTH);

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [DEPTH-1:0]              e_valid;
  logic [DEPTH-1:0]              e_fill;
  logic [DEPTH-1:0]              e_dead;
  logic [ROW_W-1:0]              e_row   [DEPTH];
  logic [SLOT_W-1:0]             e_slot  [DEPTH];
  logic [4:0]                    e_group [DEPTH];
  logic [3:0]                    e_age   [DEPTH];
  logic [DATA_W-1:0]             e_data  [DEPTH];

  logic [PTR_W-1:0]              rd_ptr;
  logic [PTR_W-1:0]              wr_ptr;
  logic [PTR_W:0]                count;
  logic                          grant_q;
  logic [PTR_W-1:0]              head_ptr;
  logic [PTR_W-1:0]              ap_ptr;

  // Fill entry register
  // A fill push enters the queue one cycle after its decision, from
  // registers beside the bank, so the decision does not reach the 128 line
  // flops of every entry. fl_kill marks it dead when an append in the
  // decision cycle took the same row. A dead entry is granted and popped like
  // any other but never reaches the macro, so the append's line stays.
  logic              fl_push_q;
  logic [ROW_W-1:0]  fl_row_q;
  logic [SLOT_W-1:0] fl_slot_q;
  logic [DATA_W-1:0] fl_data_q;
  logic              fl_enter;
  logic [PTR_W:0]    pending;

  always_ff @(posedge clk) begin
    if (!rst_n) fl_push_q <= 1'b0;
    else        fl_push_q <= fl_push;
  end

  always_ff @(posedge clk) begin
    fl_row_q  <= fl_row;
    fl_slot_q <= fl_slot;
    fl_data_q <= fl_data;
  end

  assign fl_enter = fl_push_q;

  // The write granted last cycle is still in the queue until it moves into L3
  assign head_ptr   = rd_ptr + PTR_W'(grant_q);
  assign head_valid = count > (PTR_W+1)'(grant_q);
  assign head_aged  = e_age[head_ptr] >= write_age;
  assign head_fill  = e_fill[head_ptr];
  assign head_slot  = e_slot[head_ptr];
  assign head_group = e_group[head_ptr];

  // Each room keeps one entry for the other kind decided in the same cycle
  assign pending = count + (PTR_W+1)'(fl_push_q);
  assign room_fl = pending <= (PTR_W+1)'(DEPTH - 2);
  assign room_ap = pending <= (PTR_W+1)'(DEPTH - 2);
  assign ap_ptr  = wr_ptr + PTR_W'(fl_enter);

  assign pop      = grant_q;
  assign pop_fill = e_fill[rd_ptr];
  assign pop_slot = e_slot[rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr  <= '0;
      wr_ptr  <= '0;
      count   <= '0;
      grant_q <= 1'b0;
      e_valid <= '0;
    end else begin
      grant_q <= wr_grant;
      rd_ptr  <= rd_ptr + PTR_W'(grant_q);
      wr_ptr  <= wr_ptr + PTR_W'(fl_enter) + PTR_W'(ap_push);
      count   <= count + (PTR_W+1)'(fl_enter) + (PTR_W+1)'(ap_push) - (PTR_W+1)'(grant_q);
      if (grant_q)  e_valid[rd_ptr] <= 1'b0;
      if (fl_enter) e_valid[wr_ptr] <= 1'b1;
      if (ap_push) e_valid[ap_ptr] <= 1'b1;
    end
  end

  // Entry fields
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load_fl;
    logic              load_ap;
    logic              gclk;
    logic [DATA_W-1:0] data_q;

    assign load_fl = fl_enter && wr_ptr == PTR_W'(i);
    assign load_ap = ap_push && ap_ptr == PTR_W'(i);

    always_ff @(posedge clk) begin
      if (load_fl) begin
        e_fill[i]  <= 1'b1;
        e_dead[i]  <= fl_kill;
        e_row[i]   <= fl_row_q;
        e_slot[i]  <= fl_slot_q;
        e_group[i] <= '0;
      end else if (load_ap) begin
        e_fill[i]  <= 1'b0;
        e_dead[i]  <= 1'b0;
        e_row[i]   <= ap_row;
        e_slot[i]  <= ap_slot;
        e_group[i] <= ap_group;
      end
    end

    always_ff @(posedge clk) begin
      if (load_fl || load_ap)                e_age[i] <= '0;
      else if (e_valid[i] && e_age[i] != '1) e_age[i] <= e_age[i] + 1'b1;
    end

    // Line data on a gated clock
    hwc_clock_gate u_gate (
      .clk     (clk),
      .en      (load_fl || load_ap),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= load_fl ? fl_data_q : ap_data;
    end

    assign e_data[i] = data_q;
  end

  // Fill probe
  always_comb begin
    probe_hit = probe_valid && fl_push_q && fl_slot_q == probe_slot;
    for (int i = 0; i < DEPTH; i++) begin
      if (e_valid[i] && e_fill[i] && e_slot[i] == probe_slot) probe_hit = probe_valid;
    end
  end

  // ==========================================================================
  // L3 and macro
  // ==========================================================================

  logic              l3_ce;
  logic              l3_we;
  logic [ROW_W-1:0]  l3_addr;
  logic [DATA_W-1:0] l3_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_ce <= 1'b0;
      l3_we <= 1'b0;
    end else begin
      l3_ce <= rd_en || (grant_q && !e_dead[rd_ptr]);
      l3_we <= grant_q && !e_dead[rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q)    l3_addr <= e_row[rd_ptr];
    else if (rd_en) l3_addr <= rd_row;
  end

  always_ff @(posedge clk) begin
    if (grant_q) l3_wdata <= e_data[rd_ptr];
  end

  hwc_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (l3_ce),
    .we    (l3_we),
    .addr  (l3_addr),
    .wdata (l3_wdata),
    .rdata (rdata)
  );

endmodule
