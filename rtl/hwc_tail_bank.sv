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

  // Queue pushes, fill before append in one cycle. fl_row and fl_slot come
  // from a register shared by the banks and belong to the fill decision of
  // the previous cycle. Each line comes from a register stage outside and is
  // written one cycle after its entry: ap_data holds the line of the previous
  // cycle's append push and fl_data the line of the fill decision two cycles
  // back.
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

  localparam int PTR_W  = $clog2(DEPTH);
  localparam int PARTS  = 4;
  localparam int PART_W = DATA_W / PARTS;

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
  logic [DEPTH-1:0]              e_aged;
  logic [DATA_W-1:0]             e_data  [DEPTH];

  logic [PTR_W-1:0]              rd_ptr;
  logic [PTR_W-1:0]              wr_ptr;
  logic [PTR_W:0]                count;
  logic                          grant_q;
  logic [DEPTH-1:0]              head_sel_q;
  logic [PTR_W-1:0]              ap_ptr;

  // Fill entry register
  // A fill push enters the queue one cycle after its decision, from a
  // register beside the bank, so the decision does not reach the entries.
  // fl_kill marks it dead when an append in the decision cycle took the same
  // row. A dead entry is granted and popped like any other but never reaches
  // the macro, so the append's line stays.
  logic              fl_push_q;
  logic              fl_enter;

  always_ff @(posedge clk) begin
    if (!rst_n) fl_push_q <= 1'b0;
    else        fl_push_q <= fl_push;
  end

  assign fl_enter = fl_push_q;

  // Head
  // The write granted last cycle is still in the queue until it moves into
  // L3. A one-hot pointer that steps with each grant picks the head, so no
  // pointer sum stands in front of the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n)        head_sel_q <= DEPTH'(1);
    else if (wr_grant) head_sel_q <= {head_sel_q[DEPTH-2:0], head_sel_q[DEPTH-1]};
  end

  assign head_valid = count > (PTR_W+1)'(grant_q);

  always_comb begin
    head_aged  = 1'b0;
    head_fill  = 1'b0;
    head_slot  = '0;
    head_group = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_sel_q[i]) begin
        head_aged  |= e_aged[i];
        head_fill  |= e_fill[i];
        head_slot  |= e_slot[i];
        head_group |= e_group[i];
      end
    end
  end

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
  // The pointers and counts sit with the directory and the arbiter, and the
  // line flops sit by the macro. An entry's line is therefore written one
  // cycle after its fields, under a load and a select registered in the
  // push cycle, so no pointer reaches the 128 line flops within a cycle. An
  // entry is granted one cycle after its push at the earliest and read into
  // L3 a cycle after that, so the line is always in place. The select is
  // held once for each quarter of the line, which keeps its load to 32 gates.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load_fl;
    logic              load_ap;
    logic              line_load_q;
    logic [PARTS-1:0]  line_fill_q;
    logic              gclk;
    logic [DATA_W-1:0] data_q;

    assign load_fl = fl_enter && wr_ptr == PTR_W'(i);
    assign load_ap = ap_push && ap_ptr == PTR_W'(i);

    always_ff @(posedge clk) begin
      if (load_fl) begin
        e_fill[i]  <= 1'b1;
        e_dead[i]  <= fl_kill;
        e_row[i]   <= fl_row;
        e_slot[i]  <= fl_slot;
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

    assign e_aged[i] = e_age[i] >= write_age;

    // Line data on a gated clock, one cycle behind the fields
    always_ff @(posedge clk) begin
      if (!rst_n) line_load_q <= 1'b0;
      else        line_load_q <= load_fl || load_ap;
    end

    always_ff @(posedge clk) begin
      line_fill_q <= {PARTS{load_fl}};
    end

    hwc_clock_gate u_gate (
      .clk     (clk),
      .en      (line_load_q),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int p = 0; p < PARTS; p++) begin
        data_q[p*PART_W +: PART_W] <= line_fill_q[p] ? fl_data[p*PART_W +: PART_W] : ap_data[p*PART_W +: PART_W];
      end
    end

    assign e_data[i] = data_q;
  end

  // Fill probe
  always_comb begin
    probe_hit = probe_valid && fl_push_q && fl_slot == probe_slot;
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
  logic [DATA_W-1:0] l3_wdata_next;
  logic [PARTS-1:0][DEPTH-1:0] line_sel_q;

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

  // Write line
  // One-hot copies of the read pointer, one for each quarter of the line,
  // pick the line beside the macro. L3 takes a line every cycle, because the
  // macro uses it only with l3_we.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sel_q <= {PARTS{DEPTH'(1)}};
    end else if (grant_q) begin
      for (int p = 0; p < PARTS; p++) line_sel_q[p] <= {line_sel_q[p][DEPTH-2:0], line_sel_q[p][DEPTH-1]};
    end
  end

  always_comb begin
    l3_wdata_next = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (line_sel_q[p][i]) l3_wdata_next[p*PART_W +: PART_W] |= e_data[i][p*PART_W +: PART_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    l3_wdata <= l3_wdata_next;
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
