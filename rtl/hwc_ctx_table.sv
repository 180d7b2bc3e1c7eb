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
  // Request registers
  // --------------------------------------------------------------------------

  // The miss handler and the register file ask from registers beside the
  // table, because their own request registers sit in the north strip. A held
  // request drops in the cycle after its grant, while the requester leaves
  // its request state.
  logic [TBL_PORTS-1:0]             held_valid;
  logic [TBL_PORTS-1:0][FLOW_W-1:0] held_flow;
  logic [TBL_PORTS-1:0]             ask_valid;
  logic [TBL_PORTS-1:0][FLOW_W-1:0] ask_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_flow  <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        held_valid[p] <= req_valid[p] && !(held_valid[p] && req_grant[p]);
        held_flow[p]  <= req_flow[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      if (p == TBL_CMD) begin
        ask_valid[p] = req_valid[p];
        ask_flow[p]  = req_flow[p];
      end else begin
        ask_valid[p] = held_valid[p];
        ask_flow[p]  = held_flow[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A macro is read at the edge after its grant and written three edges
  // later, so a grant waits while the macro was granted in the last cycle or
  // has a write due at the next edge. The miss handler gives its new word a
  // cycle later than the others, because its word waits on the slot
  // directory, so its grant holds the macro for two cycles.
  logic [MACROS-1:0]                 recent;
  logic [MACROS-1:0]                 miss_recent;
  logic [MACROS-1:0]                 miss_older;
  logic [MACROS-1:0]                 write_due;
  logic [TBL_PORTS-1:0][MACROS-1:0]  port_macro;
  logic [MACROS-1:0]                 taken;

  always_comb begin
    logic [MACROS-1:0] busy;
    busy  = recent | miss_older | write_due | {MACROS{clearing}};
    taken = '0;
    for (int p = 0; p < TBL_PORTS; p++) begin
      port_macro[p] = MACROS'(1) << ask_flow[p][MACRO_W-1:0];
      req_grant[p]  = ask_valid[p] && ((port_macro[p] & busy) == '0);
      if (req_grant[p]) begin
        busy  = busy | port_macro[p];
        taken = taken | port_macro[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  // Read stage, the cycle of the macro output
  logic [TBL_PORTS-1:0]              read_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0] read_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]   read_row;
  logic [TBL_PORTS-1:0]              read_half;

  // Data stage, the cycle of the requester's new word
  logic [TBL_PORTS-1:0]              data_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0] data_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]   data_row;
  logic [TBL_PORTS-1:0]              data_half;
  logic [TBL_PORTS-1:0][CTX_W-1:0]   data_word;
  logic [TBL_PORTS-1:0][CTX_W-1:0]   data_other;
  logic [TBL_PORTS-1:0]              data_late;

  // Write stage, the row to the macro
  logic [TBL_PORTS-1:0]              write_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0] write_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]   write_row;
  logic [TBL_PORTS-1:0][WORD_W-1:0]  write_data;

  logic [MACROS-1:0][WORD_W-1:0]     macro_rdata;

  always_comb begin
    write_due = '0;
    for (int p = 0; p < TBL_PORTS; p++) begin
      if (write_valid[p]) begin
        write_due = write_due | (MACROS'(1) << write_macro[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent      <= '0;
      miss_recent <= '0;
      miss_older  <= '0;
      read_valid  <= '0;
      read_macro  <= '0;
      read_row    <= '0;
      read_half   <= '0;
      data_valid  <= '0;
      data_macro  <= '0;
      data_row    <= '0;
      data_half   <= '0;
      data_word   <= '0;
      data_other  <= '0;
      data_late   <= '0;
      write_valid <= '0;
      write_macro <= '0;
      write_row   <= '0;
      write_data  <= '0;
    end else begin
      recent      <= taken;
      miss_recent <= req_grant[TBL_MISS] ? port_macro[TBL_MISS] : '0;
      miss_older  <= miss_recent;
      read_valid  <= req_grant;
      for (int p = 0; p < TBL_PORTS; p++) begin
        logic [WORD_W-1:0] row_word;

        if (req_grant[p]) begin
          read_macro[p] <= ask_flow[p][MACRO_W-1:0];
          read_row[p]   <= ask_flow[p][FLOW_W-1:4];
          read_half[p]  <= ask_flow[p][3];
        end

        // The write granted two cycles earlier on this macro reaches it only
        // at the next edge, so its row is taken in place of the macro's.
        row_word = macro_rdata[read_macro[p]];
        for (int q = 0; q < TBL_PORTS; q++) begin
          if (write_valid[q] && write_macro[q] == read_macro[p] && write_row[q] == read_row[p]) begin
            row_word = write_data[q];
          end
        end

        data_valid[p] <= read_valid[p];
        if (read_valid[p]) begin
          data_macro[p] <= read_macro[p];
          data_row[p]   <= read_row[p];
          data_half[p]  <= read_half[p];
          data_word[p]  <= read_half[p] ? row_word[WORD_W-1:CTX_W] : row_word[CTX_W-1:0];
          data_other[p] <= read_half[p] ? row_word[CTX_W-1:0] : row_word[WORD_W-1:CTX_W];
        end

        // The miss handler's word comes in the cycle after its data
        data_late[p] <= data_valid[p] && p == TBL_MISS;
        write_valid[p] <= (p == TBL_MISS ? data_late[p] : data_valid[p]) && wr_en[p];
        if ((p == TBL_MISS ? data_late[p] : data_valid[p]) && wr_en[p]) begin
          write_macro[p] <= data_macro[p];
          write_row[p]   <= data_row[p];
          write_data[p]  <= data_half[p] ? {wr_data[p], data_other[p]} : {data_other[p], wr_data[p]};
        end
      end
    end
  end

  assign rd_data = data_word;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]             macro_ce;
  logic [MACROS-1:0]             macro_we;
  logic [MACROS-1:0][ROW_W-1:0]  macro_addr;
  logic [MACROS-1:0][WORD_W-1:0] macro_wdata;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic              writing;
      logic              reading;
      logic [ROW_W-1:0]  row_written;
      logic [ROW_W-1:0]  row_read;
      logic [WORD_W-1:0] row_data;

      writing     = 1'b0;
      reading     = 1'b0;
      row_written = '0;
      row_read    = '0;
      row_data    = '0;

      // Write stage owner, at most one port
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (write_valid[p] && write_macro[p] == MACRO_W'(m)) begin
          writing     = 1'b1;
          row_written = row_written | write_row[p];
          row_data    = row_data | write_data[p];
        end
      end

      // New grant, at most one port
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (req_grant[p] && port_macro[p][m]) begin
          reading  = 1'b1;
          row_read = row_read | ask_flow[p][FLOW_W-1:4];
        end
      end

      macro_ce[m] = clearing || writing || reading;
      macro_we[m] = clearing || writing;

      if (clearing) begin
        macro_addr[m] = walk_row;
      end else if (writing) begin
        macro_addr[m] = row_written;
      end else begin
        macro_addr[m] = row_read;
      end

      // No write is in flight during the walk, so the row is zero then
      macro_wdata[m] = row_data;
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

endmodule
