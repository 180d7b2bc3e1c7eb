// ============================================================================
// hwc_tb_internal.sv : internal checks of the RTL bench
// ============================================================================

// These checks name signals inside the design, so they are bound into the
// bench by the project's own bench script only. Netlist benches have no such
// names, and the bench of the design description must not reach inside dut.
module hwc_tb_internal;

  import hwc_pkg::*;

  localparam int WQ_DEPTH = 4;
  localparam int WQ_PTR_W = $clog2(WQ_DEPTH);

  wire clk = hwc_tb.dut.clk;

  // --------------------------------------------------------------------------
  // Slot directory
  // --------------------------------------------------------------------------

  // Short window, from the rule for the end after this cycle's commit: every
  // line of the flow lies below the tail's top group
  function automatic logic short_window(input logic [LINE_W-1:0] end_line);
    logic [LINE_W-4:0] group;
    group = end_line[LINE_W-1:3];
    return group <= (LINE_W-3)'(SLOT_ROWS - 2)
           || (group == (LINE_W-3)'(SLOT_ROWS - 1) && end_line[2:0] == 3'd0);
  endfunction

  wire slot_rst_n = hwc_tb.dut.u_slot_dir.rst_n;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic [LINE_W-1:0] end_line;
    logic              short_next;

    assign end_line   = hwc_tb.dut.u_slot_dir.g_slot[s].end_q;
    assign short_next = hwc_tb.dut.u_slot_dir.g_slot[s].short_next;

    always @(posedge clk) begin
      if (slot_rst_n && hwc_tb.dut.u_slot_dir.g_slot[s].valid_q)
        assert (short_next == short_window(end_line + 1'b1))
          else $error("slot %0d at end %h: short window after a commit %b, expected %b",
                      s, end_line, short_next, short_window(end_line + 1'b1));
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // A request in L1 reads either the flow's own history or a dictionary
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    always @(posedge clk) begin
      if (hwc_tb.dut.g_lane[l].u_lane.rst_n)
        assert (hwc_tb.dut.rq_own[l] != hwc_tb.dut.g_lane[l].u_lane.l1_dict)
          else $error("lane %0d: L1 request marked %s with its dictionary flag %b", l,
                      hwc_tb.dut.rq_own[l] ? "own" : "not own",
                      hwc_tb.dut.g_lane[l].u_lane.l1_dict);
    end
  end

  // --------------------------------------------------------------------------
  // Tail bank write queues
  // --------------------------------------------------------------------------

  // The head is the entry after the read pointer while last cycle's grant is
  // still in the queue
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [WQ_PTR_W-1:0] head;

    assign head = hwc_tb.dut.g_bank[b].u_bank.rd_ptr
                + WQ_PTR_W'(hwc_tb.dut.g_bank[b].u_bank.grant_q);

    always @(posedge clk) begin
      if (hwc_tb.dut.g_bank[b].u_bank.rst_n && hwc_tb.dut.g_bank[b].u_bank.head_valid) begin
        assert (hwc_tb.dut.wq_fill[b] == hwc_tb.dut.g_bank[b].u_bank.e_fill[head]
                && hwc_tb.dut.g_bank[b].u_bank.head_slot == hwc_tb.dut.g_bank[b].u_bank.e_slot[head]
                && hwc_tb.dut.g_bank[b].u_bank.head_group == hwc_tb.dut.g_bank[b].u_bank.e_group[head])
          else $error("bank %0d: head fields (fill %b, slot %0d, group %0d) differ from entry %0d",
                      b, hwc_tb.dut.wq_fill[b],
                      hwc_tb.dut.g_bank[b].u_bank.head_slot,
                      hwc_tb.dut.g_bank[b].u_bank.head_group, head);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context and dedupe tables
  // --------------------------------------------------------------------------

  // A held request drops in the cycle after its grant
  logic [TBL_PORTS-1:0] ctx_granted_q;

  always @(posedge clk) begin
    if (!hwc_tb.dut.u_ctx_table.rst_n) begin
      ctx_granted_q <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (p != TBL_CMD)
          assert (!(ctx_granted_q[p] && hwc_tb.dut.u_ctx_table.held_valid[p]))
            else $error("context table port %0d asks again after its grant", p);
      end
      ctx_granted_q <= hwc_tb.dut.u_ctx_table.held_valid & hwc_tb.dut.u_ctx_table.req_grant;
    end
  end

  // The data stage holds the macro and row of the port's last read
  logic [TBL_PORTS-1:0]                 dd_read_seen;
  logic [TBL_PORTS-1:0][1:0]            dd_last_macro;
  logic [TBL_PORTS-1:0][DICT_REF_W-3:0] dd_last_row;

  always @(posedge clk) begin
    if (!hwc_tb.dut.u_dedupe.rst_n) begin
      dd_read_seen <= '0;
    end else begin
      for (int p = 0; p < TBL_PORTS; p++) begin
        if (dd_read_seen[p])
          assert (hwc_tb.dut.u_dedupe.data_macro[p] == dd_last_macro[p]
                  && hwc_tb.dut.u_dedupe.data_row[p] == dd_last_row[p])
            else $error("dedupe port %0d: data stage at macro %0d row %0d, last read %0d row %0d",
                        p, hwc_tb.dut.u_dedupe.data_macro[p], hwc_tb.dut.u_dedupe.data_row[p],
                        dd_last_macro[p], dd_last_row[p]);
        if (hwc_tb.dut.u_dedupe.read_valid[p]) begin
          dd_read_seen[p]  <= 1'b1;
          dd_last_macro[p] <= hwc_tb.dut.u_dedupe.read_macro[p];
          dd_last_row[p]   <= hwc_tb.dut.u_dedupe.read_row[p];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register crossing
  // --------------------------------------------------------------------------

  // The core side raises its acknowledge only in answer to a raised request
  logic c_ack_q;
  logic c_request_q;

  always @(posedge clk) begin
    if (!hwc_tb.dut.u_csr_cdc.rst_n) begin
      c_ack_q     <= 1'b0;
      c_request_q <= 1'b0;
    end else begin
      if (hwc_tb.dut.u_csr_cdc.c_ack && !c_ack_q)
        assert (c_request_q)
          else $error("register crossing acknowledged with no request");
      c_ack_q     <= hwc_tb.dut.u_csr_cdc.c_ack;
      c_request_q <= hwc_tb.dut.u_csr_cdc.c_request;
    end
  end

endmodule

bind hwc_tb hwc_tb_internal u_internal ();
