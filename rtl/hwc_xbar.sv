// ============================================================================
// hwc_xbar.sv : bank arbitration, bank addresses and read data
// ============================================================================

module hwc_xbar
  import hwc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Lane requests in L1
  input  logic [NUM_LANES-1:0]                  rq_valid,
  input  logic [NUM_LANES-1:0][BANK_W-1:0]      rq_bank,
  input  logic [NUM_LANES-1:0]                  rq_own,
  input  logic [NUM_LANES-1:0][4:0]             rq_group,
  input  logic [NUM_LANES-1:0][NUM_SLOTS-1:0]   l1_hit,
  output logic [NUM_LANES-1:0]                  rd_grant,

  // Write queue heads
  input  logic [NUM_BANKS-1:0]                  wq_valid,
  input  logic [NUM_BANKS-1:0]                  wq_aged,
  input  logic [NUM_BANKS-1:0]                  wq_fill,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]      wq_slot,
  input  logic [NUM_BANKS-1:0][4:0]             wq_group,
  output logic [NUM_BANKS-1:0]                  wr_grant,

  // Bank addresses from the lanes' L2 rows
  input  logic [NUM_LANES-1:0][ROW_W-1:0]       l2_row,
  output logic [NUM_BANKS-1:0]                  bank_rd,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       bank_row,

  // Read data back to the lanes
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]      bank_rdata,
  output logic [NUM_LANES-1:0][DATA_W-1:0]      lane_rdata
);

  logic [NUM_BANKS-1:0][NUM_LANES-1:0] request;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] grant;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] grant_q;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] first_q;
  logic [NUM_BANKS-1:0]                blocked;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_LANES-1:0] hold;
    logic [NUM_LANES-1:0] upper;
    logic [NUM_LANES-1:0] pick;
    logic                 write;

    // A queued append may not replace a row that a waiting L1 hit still reads
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign request[b][l] = rq_valid[l] && rq_bank[l] == BANK_W'(b);
      assign hold[l]       = rq_own[l] && rq_bank[l] == BANK_W'(b)
                             && l1_hit[l][wq_slot[b]] && rq_group[l] == wq_group[b];
    end
    assign blocked[b] = !wq_fill[b] && |hold;

    assign write       = wq_valid[b] && !blocked[b] && (wq_aged[b] || !(|request[b]));
    assign wr_grant[b] = write;

    // Rotating priority, lanes at or above first_q are served first
    assign upper = request[b] & first_q[b];
    assign pick  = |upper ? (upper & (~upper + 1'b1)) : (request[b] & (~request[b] + 1'b1));
    assign grant[b] = write ? '0 : pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q[b] <= '1;
        grant_q[b] <= '0;
      end else begin
        grant_q[b] <= grant[b];
        if (|grant[b]) first_q[b] <= ~((grant[b] << 1) - 1'b1);
      end
    end
  end

  always_comb begin
    rd_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) rd_grant |= grant[b];
  end

  // ==========================================================================
  // Bank addresses
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rd[b]  = |grant_q[b];
      bank_row[b] = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (grant_q[b][l]) bank_row[b] |= l2_row[l];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The grants of L2 are carried to L4 in registers of their own, so each
  // lane's line is picked by a one-hot select that sits beside the data
  // and not by the lane's bank number, which is far away in the lane band.
  // Every quarter of the line has its own copy of the L4 grants, which keeps
  // each select's load to 32 gates.
  localparam int COPIES = 4;
  localparam int PART_W = DATA_W / COPIES;

  logic [NUM_BANKS-1:0][NUM_LANES-1:0]              grant_l3_q;
  logic [COPIES-1:0][NUM_BANKS-1:0][NUM_LANES-1:0]  grant_l4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_l3_q <= '0;
      grant_l4_q <= '0;
    end else begin
      grant_l3_q <= grant_q;
      grant_l4_q <= {COPIES{grant_l3_q}};
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_rdata[l] = '0;
      for (int c = 0; c < COPIES; c++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (grant_l4_q[c][b][l]) lane_rdata[l][c*PART_W +: PART_W] |= bank_rdata[b][c*PART_W +: PART_W];
        end
      end
    end
  end

endmodule
