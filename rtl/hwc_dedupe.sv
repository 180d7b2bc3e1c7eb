// ============================================================================
// hwc_dedupe.sv : dedupe table, four macros, three ports
// ============================================================================

module hwc_dedupe
  import hwc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  output logic                                 clearing,
  input  logic [TBL_PORTS-1:0]                 req_valid,
  input  logic [TBL_PORTS-1:0][DICT_REF_W-1:0] req_index,
  output logic [TBL_PORTS-1:0]                 req_grant,
  output logic [TBL_PORTS-1:0][DEDUPE_W-1:0]   rd_data,
  input  logic [TBL_PORTS-1:0]                 wr_en,
  input  logic [TBL_PORTS-1:0][DEDUPE_W-1:0]   wr_data
);

  localparam int MACROS  = 4;
  localparam int MACRO_W = 2;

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
  // table. A held request drops in the cycle after its grant.
  logic [TBL_PORTS-1:0]                 held_valid;
  logic [TBL_PORTS-1:0][DICT_REF_W-1:0] held_index;
  logic [TBL_PORTS-1:0]                 ask_valid;
  logic [TBL_PORTS-1:0][DICT_REF_W-1:0] ask_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_index <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        held_valid[p] <= req_valid[p] && !(held_valid[p] && req_grant[p]);
        held_index[p] <= req_index[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      if (p == TBL_CMD) begin
        ask_valid[p] = req_valid[p];
        ask_index[p] = req_index[p];
      end else begin
        ask_valid[p] = held_valid[p];
        ask_index[p] = held_index[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Read at the edge after the grant, written three edges later
  logic [MACROS-1:0]                recent;
  logic [MACROS-1:0]                write_due;
  logic [TBL_PORTS-1:0][MACROS-1:0] port_macro;
  logic [MACROS-1:0]                taken;

  always_comb begin
    logic [MACROS-1:0] busy;
    busy  = recent | write_due | {MACROS{clearing}};
    taken = '0;
    for (int p = 0; p < TBL_PORTS; p++) begin
      port_macro[p] = MACROS'(1) << ask_index[p][MACRO_W-1:0];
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

  // Selects are found a cycle ahead and registered one-hot, with a copy of
  // the read selects for each group of 16 bits, as in the context table.
  localparam int GROUPS  = 4;
  localparam int GROUP_W = DEDUPE_W / GROUPS;

  // Read stage
  logic [TBL_PORTS-1:0]                             read_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0]                read_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]                  read_row;
  logic [TBL_PORTS-1:0][GROUPS-1:0][MACROS-1:0]     read_pick;
  logic [TBL_PORTS-1:0][GROUPS-1:0][TBL_PORTS-1:0]  read_forward;

  // Data stage
  logic [TBL_PORTS-1:0]                             data_valid;
  logic [TBL_PORTS-1:0][MACRO_W-1:0]                data_macro;
  logic [TBL_PORTS-1:0][ROW_W-1:0]                  data_row;
  logic [TBL_PORTS-1:0][DEDUPE_W-1:0]               data_word;

  // Write stage
  logic [TBL_PORTS-1:0][DEDUPE_W-1:0]               write_data;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 write_sel;
  logic [MACROS-1:0]                                write_on;
  logic [MACROS-1:0][ROW_W-1:0]                     write_addr;

  logic [MACROS-1:0][DEDUPE_W-1:0]                  macro_rdata;

  assign write_due = write_on;

  // Writes due at the next edge
  logic [TBL_PORTS-1:0][MACROS-1:0]                 taking_macro;

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      taking_macro[p] = (data_valid[p] && wr_en[p]) ? (MACROS'(1) << data_macro[p]) : '0;
    end
  end

  // A held request is compared with the data stage a cycle ahead, as in the
  // context table
  logic [TBL_PORTS-1:0][TBL_PORTS-1:0]              held_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_match <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        for (int q = 0; q < TBL_PORTS; q++) begin
          held_match[p][q] <= req_index[p][MACRO_W-1:0] == (read_valid[q] ? read_macro[q] : data_macro[q])
                           && req_index[p][DICT_REF_W-1:MACRO_W] == (read_valid[q] ? read_row[q] : data_row[q]);
        end
      end
    end
  end

  // A read granted now takes the entry of a write taken now
  logic [TBL_PORTS-1:0][TBL_PORTS-1:0]              next_forward;
  logic [TBL_PORTS-1:0][MACROS-1:0]                 next_pick;

  always_comb begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      for (int q = 0; q < TBL_PORTS; q++) begin
        if (p == TBL_CMD) begin
          next_forward[p][q] = data_valid[q] && wr_en[q]
                            && ask_index[p][MACRO_W-1:0] == data_macro[q]
                            && ask_index[p][DICT_REF_W-1:MACRO_W] == data_row[q];
        end else begin
          next_forward[p][q] = data_valid[q] && wr_en[q] && held_match[p][q];
        end
      end
      next_pick[p] = (next_forward[p] == '0) ? port_macro[p] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent       <= '0;
      read_valid   <= '0;
      read_macro   <= '0;
      read_row     <= '0;
      read_pick    <= '0;
      read_forward <= '0;
      data_valid   <= '0;
      data_macro   <= '0;
      data_row     <= '0;
      write_sel    <= '0;
      write_on     <= '0;
      write_addr   <= '0;
    end else begin
      recent     <= taken;
      read_valid <= req_grant;
      for (int p = 0; p < TBL_PORTS; p++) begin
        read_macro[p] <= ask_index[p][MACRO_W-1:0];
        read_row[p]   <= ask_index[p][DICT_REF_W-1:MACRO_W];
        for (int g = 0; g < GROUPS; g++) begin
          read_pick[p][g]    <= next_pick[p];
          read_forward[p][g] <= next_forward[p];
        end

        data_valid[p] <= read_valid[p];
        if (read_valid[p]) begin
          data_macro[p] <= read_macro[p];
          data_row[p]   <= read_row[p];
        end

        write_sel[p] <= taking_macro[p];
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

  // Loaded in every cycle without reset, as in the context table
  always_ff @(posedge clk) begin
    for (int p = 0; p < TBL_PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [GROUP_W-1:0] entry;

        entry = '0;
        for (int m = 0; m < MACROS; m++) begin
          if (read_pick[p][g][m]) begin
            entry = entry | macro_rdata[m][g*GROUP_W +: GROUP_W];
          end
        end
        for (int q = 0; q < TBL_PORTS; q++) begin
          if (read_forward[p][g][q]) begin
            entry = entry | write_data[q][g*GROUP_W +: GROUP_W];
          end
        end

        data_word[p][g*GROUP_W +: GROUP_W] <= entry;
      end
    end

    write_data <= wr_data;
  end

  assign rd_data = data_word;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]               macro_ce;
  logic [MACROS-1:0]               macro_we;
  logic [MACROS-1:0][ROW_W-1:0]    macro_addr;
  logic [MACROS-1:0][DEDUPE_W-1:0] macro_wdata;

  // Enabled for any request aimed at the macro, granted or not, as in the
  // context table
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
        row_other = ask_index[TBL_MISS][DICT_REF_W-1:MACRO_W];
      end else begin
        row_other = ask_index[TBL_CSR][DICT_REF_W-1:MACRO_W];
      end

      macro_ce[m]   = clearing || write_on[m] || miss_here
                   || (ask_valid[TBL_CMD] && port_macro[TBL_CMD][m])
                   || (ask_valid[TBL_CSR] && port_macro[TBL_CSR][m]);
      macro_we[m]   = clearing || write_on[m];
      macro_addr[m] = (ask_valid[TBL_CMD] && command_here) ? ask_index[TBL_CMD][DICT_REF_W-1:MACRO_W] : row_other;

      // No write is in flight during the walk, so the entry is zero then
      macro_wdata[m] = '0;
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (write_sel[p][m]) begin
          macro_wdata[m] = macro_wdata[m] | write_data[p];
        end
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hwc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

endmodule
