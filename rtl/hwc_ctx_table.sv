// ============================================================================
// hwc_ctx_table.sv : context table, eight macros, three ports
// ============================================================================

module hwc_ctx_table
  import hwc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  output logic                             clearing,
  input  logic [TBL_PORTS-1:0]             req_valid,
  input  logic [TBL_PORTS-1:0][FLOW_W-1:0] req_flow,
  output logic [TBL_PORTS-1:0]             req_grant,
  output logic [TBL_PORTS-1:0][CTX_W-1:0]  rd_data,
  input  logic [TBL_PORTS-1:0]             wr_en,
  input  logic [TBL_PORTS-1:0][CTX_W-1:0]  wr_data
);

  localparam int MACROS  = 8;
  localparam int MACRO_W = 3;
  localparam int WORD_W  = 2 * CTX_W;

  // --------------------------------------------------------------------------
  // Clearing walk
  // --------------------------------------------------------------------------

  logic [ROW_W-1:0] walk_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      walk_row <= '0;
    end else if (clearing) begin
      walk_row <= walk_row + 1'b1;
      if (walk_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]                 write_slot;
  logic [TBL_PORTS-1:0][MACROS-1:0]  port_macro;
  logic [MACROS-1:0]                 taken;

  always_comb begin
    logic [MACROS-1:0] busy;
    busy  = write_slot | {MACROS{clearing}};
    taken = '0;
    for (int p = 0; p < TBL_PORTS; p++) begin
      port_macro[p] = MACROS'(1) << req_flow[p][MACRO_W-1:0];
      req_grant[p]  = req_valid[p] && ((port_macro[p] & busy) == '0);
      if (req_grant[p]) begin
        busy  = busy | port_macro[p];
        taken = taken | port_macro[p];
      end
    end
  end

  // Grant state, held into the write cycle
  logic [TBL_PORTS-1:0]              granted;
  logic [TBL_PORTS-1:0][MACRO_W-1:0] granted_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]   granted_row;
  logic [TBL_PORTS-1:0]              granted_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot    <= '0;
      granted       <= '0;
      granted_macro <= '0;
      granted_row   <= '0;
      granted_half  <= '0;
    end else begin
      write_slot <= taken;
      granted    <= req_grant;
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (req_grant[p]) begin
          granted_macro[p] <= req_flow[p][MACRO_W-1:0];
          granted_row[p]   <= req_flow[p][FLOW_W-1:4];
          granted_half[p]  <= req_flow[p][3];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]             macro_ce;
  logic [MACROS-1:0]             macro_we;
  logic [MACROS-1:0][ROW_W-1:0]  macro_addr;
  logic [MACROS-1:0][WORD_W-1:0] macro_wdata;
  logic [MACROS-1:0][WORD_W-1:0] macro_rdata;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic             writing;
      logic             reading;
      logic [ROW_W-1:0] write_row;
      logic [ROW_W-1:0] read_row;
      logic             write_half;
      logic [CTX_W-1:0] write_word;
      logic [CTX_W-1:0] other_half;

      writing    = 1'b0;
      reading    = 1'b0;
      write_row  = '0;
      read_row   = '0;
      write_half = 1'b0;
      write_word = '0;

      // Write slot owner, at most one port
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (granted[p] && wr_en[p] && granted_macro[p] == MACRO_W'(m)) begin
          writing    = 1'b1;
          write_row  = write_row | granted_row[p];
          write_half = write_half | granted_half[p];
          write_word = write_word | wr_data[p];
        end
      end

      // New grant, at most one port
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (req_grant[p] && port_macro[p][m]) begin
          reading  = 1'b1;
          read_row = read_row | req_flow[p][FLOW_W-1:4];
        end
      end

      macro_ce[m] = clearing || writing || reading;
      macro_we[m] = clearing || writing;

      if (clearing) begin
        macro_addr[m] = walk_row;
      end else if (writing) begin
        macro_addr[m] = write_row;
      end else begin
        macro_addr[m] = read_row;
      end

      // No port holds a grant during the walk, so the port word is zero then
      // and only the half read back needs clearing.
      other_half     = clearing ? '0 : (write_half ? macro_rdata[m][CTX_W-1:0]
                                                   : macro_rdata[m][WORD_W-1:CTX_W]);
      macro_wdata[m] = write_half ? {write_word, other_half} : {other_half, write_word};
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hwc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      logic [WORD_W-1:0] row_word;
      row_word   = macro_rdata[granted_macro[p]];
      rd_data[p] = granted_half[p] ? row_word[WORD_W-1:CTX_W] : row_word[CTX_W-1:0];
    end
  end

endmodule
