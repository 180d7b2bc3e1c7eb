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

  // The selects of the read and write stages are found a cycle ahead and
  // registered one-hot, so the muxes beside the macros and the macro data
  // pins wait on a register and an AND-OR only. The read selects carry the
  // half and have one copy for each group of 16 bits, because a single
  // register cannot reach the mux cells spread over four macro columns
  // within the cycle.
  localparam int GROUPS  = 4;
  localparam int GROUP_W = CTX_W / GROUPS;

  // Read stage, the cycle of the macro output
  logic [TBL_PORTS-1:0]                             read_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0]                read_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]                  read_row;
  logic [TBL_PORTS-1:0]                             read_half;
  logic [TBL_PORTS-1:0][GROUPS-1:0][MACROS-1:0]     read_low;
  logic [TBL_PORTS-1:0][GROUPS-1:0][MACROS-1:0]     read_high;
  logic [TBL_PORTS-1:0][GROUPS-1:0][TBL_PORTS-1:0]  read_same;
  logic [TBL_PORTS-1:0][GROUPS-1:0][TBL_PORTS-1:0]  read_cross;

  // Data stage, the cycle of the requester's new word
  logic [TBL_PORTS-1:0]                             data_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0]                data_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]                  data_row;
  logic [TBL_PORTS-1:0]                             data_half;
  logic [TBL_PORTS-1:0][CTX_W-1:0]                  data_word;
  logic [TBL_PORTS-1:0][CTX_W-1:0]                  data_other;
  logic [TBL_PORTS-1:0]                             data_late;
  logic [CTX_W-1:0]                                 late_other;

  // Write stage, the port's new word and the other context of its row
  logic [TBL_PORTS-1:0][CTX_W-1:0]                  write_word;
  logic [TBL_PORTS-1:0][CTX_W-1:0]                  write_other;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 write_hi;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 write_lo;
  logic [MACROS-1:0]                                write_on;
  logic [MACROS-1:0][ROW_W-1:0]                     write_addr;

  logic [MACROS-1:0][WORD_W-1:0]                    macro_rdata;

  assign write_due = write_on;

  // Writes due at the next edge. The miss handler's word comes in the cycle
  // after its data.
  logic [TBL_PORTS-1:0]                             taking;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 taking_macro;

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      taking[p]       = (p == TBL_MISS ? data_late[p] : data_valid[p]) && wr_en[p];
      taking_macro[p] = taking[p] ? (MACROS'(1) << data_macro[p]) : '0;
    end
  end

  // A held request is compared with the data stage a cycle ahead, from the
  // request and the stage's next contents, so its forward check below does
  // not wait on the compare.
  logic [TBL_PORTS-1:0][TBL_PORTS-1:0]              held_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_match <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        for (int q = 0; q < TBL_PORTS; q++) begin
          held_match[p][q] <= req_flow[p][MACRO_W-1:0] == (read_valid[q] ? read_macro[q] : data_macro[q])
                           && req_flow[p][FLOW_W-1:4] == (read_valid[q] ? read_row[q] : data_row[q]);
        end
      end
    end
  end

  // A read granted now is captured at the edge where a write taken now
  // lands, so it takes that write's row in place of the macro's.
  logic [TBL_PORTS-1:0][TBL_PORTS-1:0]              next_same;
  logic [TBL_PORTS-1:0][TBL_PORTS-1:0]              next_cross;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 next_low;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 next_high;

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      logic [TBL_PORTS-1:0] forward;

      for (int q = 0; q < TBL_PORTS; q++) begin
        if (p == TBL_CMD) begin
          forward[q] = taking[q]
                    && ask_flow[p][MACRO_W-1:0] == data_macro[q]
                    && ask_flow[p][FLOW_W-1:4] == data_row[q];
        end else begin
          forward[q] = taking[q] && held_match[p][q];
        end
        next_same[p][q]  = forward[q] && ask_flow[p][3] == data_half[q];
        next_cross[p][q] = forward[q] && ask_flow[p][3] != data_half[q];
      end
      next_low[p]  = (forward == '0 && !ask_flow[p][3]) ? port_macro[p] : '0;
      next_high[p] = (forward == '0 && ask_flow[p][3]) ? port_macro[p] : '0;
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
      read_low    <= '0;
      read_high   <= '0;
      read_same   <= '0;
      read_cross  <= '0;
      data_valid  <= '0;
      data_macro  <= '0;
      data_row    <= '0;
      data_half   <= '0;
      data_late   <= '0;
      write_hi    <= '0;
      write_lo    <= '0;
      write_on    <= '0;
      write_addr  <= '0;
    end else begin
      recent      <= taken;
      miss_recent <= req_grant[TBL_MISS] ? port_macro[TBL_MISS] : '0;
      miss_older  <= miss_recent;
      read_valid  <= req_grant;
      for (int p = 0; p < TBL_PORTS; p++) begin
        read_macro[p] <= ask_flow[p][MACRO_W-1:0];
        read_row[p]   <= ask_flow[p][FLOW_W-1:4];
        read_half[p]  <= ask_flow[p][3];
        for (int g = 0; g < GROUPS; g++) begin
          read_low[p][g]   <= next_low[p];
          read_high[p][g]  <= next_high[p];
          read_same[p][g]  <= next_same[p];
          read_cross[p][g] <= next_cross[p];
        end

        data_valid[p] <= read_valid[p];
        if (read_valid[p]) begin
          data_macro[p] <= read_macro[p];
          data_row[p]   <= read_row[p];
          data_half[p]  <= read_half[p];
        end

        data_late[p] <= data_valid[p] && p == TBL_MISS;
        write_hi[p]  <= data_half[p] ? taking_macro[p] : '0;
        write_lo[p]  <= data_half[p] ? '0 : taking_macro[p];
      end

      // At most one port writes a macro, so the rows are ORed
      for (int m = 0; m < MACROS; m++) begin
        logic             macro_taken;
        logic [ROW_W-1:0] row_taken;

        macro_taken = 1'b0;
        row_taken   = '0;
        for (int p = 0; p < TBL_PORTS; p++) begin
          if (taking_macro[p][m]) begin
            macro_taken = 1'b1;
            row_taken   = row_taken | data_row[p];
          end
        end
        write_on[m]   <= macro_taken;
        write_addr[m] <= row_taken;
      end
    end
  end

  // The words load in every cycle without reset, because they are used only
  // in the cycle after a grant's read stage and their selects are reset. The
  // miss handler's other context is kept a cycle longer, for its late word.
  always_ff @(posedge clk) begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [GROUP_W-1:0] word;
        logic [GROUP_W-1:0] other;

        // Picked macro and half
        word  = '0;
        other = '0;
        for (int m = 0; m < MACROS; m++) begin
          if (read_low[p][g][m]) begin
            word  = word | macro_rdata[m][g*GROUP_W +: GROUP_W];
            other = other | macro_rdata[m][CTX_W + g*GROUP_W +: GROUP_W];
          end
          if (read_high[p][g][m]) begin
            word  = word | macro_rdata[m][CTX_W + g*GROUP_W +: GROUP_W];
            other = other | macro_rdata[m][g*GROUP_W +: GROUP_W];
          end
        end

        // Write landing at the capture edge
        for (int q = 0; q < TBL_PORTS; q++) begin
          if (read_same[p][g][q]) begin
            word  = word | write_word[q][g*GROUP_W +: GROUP_W];
            other = other | write_other[q][g*GROUP_W +: GROUP_W];
          end
          if (read_cross[p][g][q]) begin
            word  = word | write_other[q][g*GROUP_W +: GROUP_W];
            other = other | write_word[q][g*GROUP_W +: GROUP_W];
          end
        end

        data_word[p][g*GROUP_W +: GROUP_W]  <= word;
        data_other[p][g*GROUP_W +: GROUP_W] <= other;
      end
    end

    late_other <= data_other[TBL_MISS];
    write_word <= wr_data;
    for (int p = 0; p < TBL_PORTS; p++) begin
      write_other[p] <= (p == TBL_MISS) ? late_other : data_other[p];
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

  // A macro is enabled for any request aimed at it, granted or not, so the
  // enable and address skip the arbitration. A read that is not granted
  // reaches no read stage. The address follows the grant order, with the
  // command unit's valid, the latest input, as the last select.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic             miss_here;
      logic             command_here;
      logic [ROW_W-1:0] row_other;

      miss_here    = ask_valid[TBL_MISS] && port_macro[TBL_MISS][m];
      command_here = !clearing && !write_on[m] && !miss_here && port_macro[TBL_CMD][m];

      if (clearing) begin
        row_other = walk_row;
      end else if (write_on[m]) begin
        row_other = write_addr[m];
      end else if (miss_here) begin
        row_other = ask_flow[TBL_MISS][FLOW_W-1:4];
      end else begin
        row_other = ask_flow[TBL_CSR][FLOW_W-1:4];
      end

      macro_ce[m]   = clearing || write_on[m] || miss_here
                   || (ask_valid[TBL_CMD] && port_macro[TBL_CMD][m])
                   || (ask_valid[TBL_CSR] && port_macro[TBL_CSR][m]);
      macro_we[m]   = clearing || write_on[m];
      macro_addr[m] = (ask_valid[TBL_CMD] && command_here) ? ask_flow[TBL_CMD][FLOW_W-1:4] : row_other;

      // No write is in flight during the walk, so the row is zero then
      macro_wdata[m] = '0;
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (write_hi[p][m]) begin
          macro_wdata[m] = macro_wdata[m] | {write_word[p], write_other[p]};
        end
        if (write_lo[p][m]) begin
          macro_wdata[m] = macro_wdata[m] | {write_other[p], write_word[p]};
        end
      end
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
