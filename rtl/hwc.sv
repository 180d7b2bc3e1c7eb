// ============================================================================
// hwc.sv : history window spill and fill controller, top
// ============================================================================

module hwc
  import hwc_pkg::*;
(
  // Clocks and resets
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            hclk,
  input  logic                            hresetn,

  // Match lanes, read requests
  input  logic [NUM_LANES-1:0]            lane_rd_valid,
  output logic [NUM_LANES-1:0]            lane_rd_ready,
  input  logic [NUM_LANES*FLOW_W-1:0]     lane_rd_flow,
  input  logic [NUM_LANES*OFFSET_W-1:0]   lane_rd_offset,

  // Match lanes, read responses
  output logic [NUM_LANES-1:0]            lane_rsp_valid,
  output logic [NUM_LANES*DATA_W-1:0]     lane_rsp_data,
  output logic [NUM_LANES-1:0]            lane_rsp_error,

  // Match lanes, appends
  input  logic [NUM_LANES-1:0]            lane_ap_valid,
  output logic [NUM_LANES-1:0]            lane_ap_ready,
  input  logic [NUM_LANES*FLOW_W-1:0]     lane_ap_flow,
  input  logic [NUM_LANES*DATA_W-1:0]     lane_ap_data,

  // Command port
  input  logic                            cmd_valid,
  output logic                            cmd_ready,
  input  logic [CMD_W-1:0]                cmd_data,

  // AXI4 master, write address
  output logic                            axi_awvalid,
  input  logic                            axi_awready,
  output logic [AXI_ID_W-1:0]             axi_awid,
  output logic [AXI_ADDR_W-1:0]           axi_awaddr,
  output logic [7:0]                      axi_awlen,
  output logic [2:0]                      axi_awsize,
  output logic [1:0]                      axi_awburst,

  // AXI4 master, write data
  output logic                            axi_wvalid,
  input  logic                            axi_wready,
  output logic [AXI_DATA_W-1:0]           axi_wdata,
  output logic [AXI_STRB_W-1:0]           axi_wstrb,
  output logic                            axi_wlast,

  // AXI4 master, write response
  input  logic                            axi_bvalid,
  output logic                            axi_bready,
  input  logic [AXI_ID_W-1:0]             axi_bid,
  input  logic [1:0]                      axi_bresp,

  // AXI4 master, read address
  output logic                            axi_arvalid,
  input  logic                            axi_arready,
  output logic [AXI_ID_W-1:0]             axi_arid,
  output logic [AXI_ADDR_W-1:0]           axi_araddr,
  output logic [7:0]                      axi_arlen,
  output logic [2:0]                      axi_arsize,
  output logic [1:0]                      axi_arburst,

  // AXI4 master, read data
  input  logic                            axi_rvalid,
  output logic                            axi_rready,
  input  logic [AXI_ID_W-1:0]             axi_rid,
  input  logic [AXI_DATA_W-1:0]           axi_rdata,
  input  logic [1:0]                      axi_rresp,
  input  logic                            axi_rlast,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [CSR_ADDR_W-1:0]           ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [CSR_DATA_W-1:0]           ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic [CSR_DATA_W-1:0]           ahb_hrdata,
  output logic                            ahb_hresp,
  output logic                            ahb_irq,

  // Scan
  input  logic                            scan_en,
  input  logic [15:0]                     scan_in,
  output logic [15:0]                     scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_fabric_n;

  hwc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_core_n)
  );

  hwc_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (rst_fabric_n)
  );

  // The lane and AXI4 outputs are gated by synchronizers of rst_n of their
  // own, placed by their pins, because the core synchronizer drives the whole
  // core from the middle of the die. Lanes 0 to 3 and lanes 4 to 7 each
  // have one, and so do the write address pins, which sit apart from the
  // other AXI4 pins. All assert with rst_n at once, and the ready and valid
  // flops behind the gates stay low until their units leave reset.
  logic [1:0] rst_lane_pins_n;
  logic       rst_aw_pins_n;
  logic       rst_axi_pins_n;

  hwc_reset_sync u_lane_low_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_lane_pins_n[0])
  );

  hwc_reset_sync u_lane_high_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_lane_pins_n[1])
  );

  hwc_reset_sync u_aw_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_aw_pins_n)
  );

  hwc_reset_sync u_axi_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_axi_pins_n)
  );

  // Unit resets
  // Every unit but the register crossing and the register file takes the
  // core reset through a register of its own, placed with the unit, so no
  // path runs from the synchronizer to a far register in one cycle. These
  // units enter and leave reset one cycle after the synchronizer. The port
  // gates and the register path follow the synchronizer at once, so no
  // handshake completes in that cycle and an access in flight when rst_n
  // asserts is still refused.
  logic                 rst_ctx_n;
  logic                 rst_dd_n;
  logic                 rst_cmd_n;
  logic                 rst_append_n;
  logic                 rst_dir_n;
  logic                 rst_evict_n;
  logic                 rst_miss_n;
  logic                 rst_xbar_n;
  logic                 rst_sf_n;
  logic [NUM_LANES-1:0] rst_lanes_n;
  logic [NUM_BANKS-1:0] rst_banks_n;

  always_ff @(posedge clk) begin
    rst_ctx_n    <= rst_core_n;
    rst_dd_n     <= rst_core_n;
    rst_cmd_n    <= rst_core_n;
    rst_append_n <= rst_core_n;
    rst_dir_n    <= rst_core_n;
    rst_evict_n  <= rst_core_n;
    rst_miss_n   <= rst_core_n;
    rst_xbar_n   <= rst_core_n;
    rst_sf_n     <= rst_core_n;
    rst_lanes_n  <= {NUM_LANES{rst_core_n}};
    rst_banks_n  <= {NUM_BANKS{rst_core_n}};
  end

  // ==========================================================================
  // Register path
  // ==========================================================================

  logic                  h_req_valid;
  csr_req_t              h_req;
  logic                  h_rsp_valid;
  csr_rsp_t              h_rsp;
  logic                  h_core_reset;
  logic                  h_irq;
  logic                  ahb_hreadyout_raw;
  logic                  ahb_hresp_raw;
  logic                  c_req_valid;
  csr_req_t              c_req;
  logic                  c_rsp_valid;
  csr_rsp_t              c_rsp;
  logic                  c_irq;
  logic                  enable;
  logic [3:0]            write_age;

  hwc_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hrst_n        (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout_raw),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp_raw),
    .h_req_valid   (h_req_valid),
    .h_req         (h_req),
    .h_rsp_valid   (h_rsp_valid),
    .h_rsp         (h_rsp),
    .h_core_reset  (h_core_reset)
  );

  hwc_csr_cdc u_csr_cdc (
    .hclk         (hclk),
    .hrst_n       (rst_fabric_n),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .h_req_valid  (h_req_valid),
    .h_req        (h_req),
    .h_rsp_valid  (h_rsp_valid),
    .h_rsp        (h_rsp),
    .h_core_reset (h_core_reset),
    .c_req_valid  (c_req_valid),
    .c_req        (c_req),
    .c_rsp_valid  (c_rsp_valid),
    .c_rsp        (c_rsp),
    .c_irq        (c_irq),
    .h_irq        (h_irq)
  );

  assign ahb_hreadyout = ahb_hreadyout_raw || !rst_fabric_n;
  assign ahb_hresp     = ahb_hresp_raw && rst_fabric_n;
  assign ahb_irq       = h_irq && rst_fabric_n;

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic                                   ctx_clearing;
  logic [TBL_PORTS-1:0]                   ctx_req_valid;
  logic [TBL_PORTS-1:0][FLOW_W-1:0]       ctx_req_flow;
  logic [TBL_PORTS-1:0]                   ctx_req_grant;
  logic [TBL_PORTS-1:0][CTX_W-1:0]        ctx_rd_data;
  logic [TBL_PORTS-1:0]                   ctx_wr_en;
  logic [TBL_PORTS-1:0][CTX_W-1:0]        ctx_wr_data;

  logic                                   dd_clearing;
  logic [TBL_PORTS-1:0]                   dd_req_valid;
  logic [TBL_PORTS-1:0][DICT_REF_W-1:0]   dd_req_index;
  logic [TBL_PORTS-1:0]                   dd_req_grant;
  logic [TBL_PORTS-1:0][DEDUPE_W-1:0]     dd_rd_data;
  logic [TBL_PORTS-1:0]                   dd_wr_en;
  logic [TBL_PORTS-1:0][DEDUPE_W-1:0]     dd_wr_data;

  logic                                   clearing;

  hwc_ctx_table u_ctx_table (
    .clk       (clk),
    .rst_n     (rst_ctx_n),
    .clearing  (ctx_clearing),
    .req_valid (ctx_req_valid),
    .req_flow  (ctx_req_flow),
    .req_grant (ctx_req_grant),
    .rd_data   (ctx_rd_data),
    .wr_en     (ctx_wr_en),
    .wr_data   (ctx_wr_data)
  );

  hwc_dedupe u_dedupe (
    .clk       (clk),
    .rst_n     (rst_dd_n),
    .clearing  (dd_clearing),
    .req_valid (dd_req_valid),
    .req_index (dd_req_index),
    .req_grant (dd_req_grant),
    .rd_data   (dd_rd_data),
    .wr_en     (dd_wr_en),
    .wr_data   (dd_wr_data)
  );

  assign clearing = ctx_clearing || dd_clearing;

  // ==========================================================================
  // Commands and register file
  // ==========================================================================

  logic                  cmd_ready_raw;
  logic                  dir_valid;
  logic                  dir_ready;
  dir_cmd_t              dir_cmd;
  logic                  ev_cmd;
  logic                  ev_cmd_error;
  cmd_err_e              err_code;
  logic [CMD_W-1:0]      err_cmd;
  hwc_events_t           events;
  logic                  ev_drop;
  logic                  ev_spill;
  logic                  ev_axi_error;
  logic                  ev_axi_both;
  logic [AXI_ADDR_W-1:0] axi_err_addr;
  logic                  axi_err_write;
  logic [SEQ_W-1:0]      cmd_seq;
  cmd_flow_t [IN_FLIGHT-1:0] in_flight;
  cmd_flow_t [2:0]       ctx_unwritten;
  cmd_done_t             cmd_done;
  logic [FLOW_W-1:0]     order_flow;
  logic [SEQ_W-1:0]      order_seq;
  logic                  ap_older_same;
  logic                  late_any;
  logic                  late_open_same;
  logic                  late_dict_same;
  logic                  late_new_open;
  logic                  late_new_dict;

  hwc_cmd u_cmd (
    .clk           (clk),
    .rst_n         (rst_cmd_n),
    .enable        (enable),
    .clearing      (clearing),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready_raw),
    .cmd_data      (cmd_data),
    .ctx_req_valid (ctx_req_valid[TBL_CMD]),
    .ctx_req_flow  (ctx_req_flow[TBL_CMD]),
    .ctx_req_grant (ctx_req_grant[TBL_CMD]),
    .ctx_rd_data   (ctx_rd_data[TBL_CMD]),
    .ctx_wr_en     (ctx_wr_en[TBL_CMD]),
    .ctx_wr_data   (ctx_wr_data[TBL_CMD]),
    .dd_req_valid  (dd_req_valid[TBL_CMD]),
    .dd_req_index  (dd_req_index[TBL_CMD]),
    .dd_req_grant  (dd_req_grant[TBL_CMD]),
    .dd_rd_data    (dd_rd_data[TBL_CMD]),
    .dd_wr_en      (dd_wr_en[TBL_CMD]),
    .dd_wr_data    (dd_wr_data[TBL_CMD]),
    .dir_valid     (dir_valid),
    .dir_ready     (dir_ready),
    .dir_cmd       (dir_cmd),
    .cmd_seq        (cmd_seq),
    .in_flight      (in_flight),
    .ctx_unwritten  (ctx_unwritten),
    .done           (cmd_done),
    .order_flow     (order_flow),
    .order_seq      (order_seq),
    .ap_older_same  (ap_older_same),
    .late_any       (late_any),
    .late_open_same (late_open_same),
    .late_dict_same (late_dict_same),
    .late_new_open  (late_new_open),
    .late_new_dict  (late_new_dict),
    .ev_cmd        (ev_cmd),
    .ev_cmd_error  (ev_cmd_error),
    .err_code      (err_code),
    .err_cmd       (err_cmd)
  );

  assign cmd_ready = cmd_ready_raw && rst_core_n;

  hwc_csr_file u_csr_file (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .c_req_valid      (c_req_valid),
    .c_req            (c_req),
    .c_rsp_valid      (c_rsp_valid),
    .c_rsp            (c_rsp),
    .ctx_req_valid    (ctx_req_valid[TBL_CSR]),
    .ctx_req_flow     (ctx_req_flow[TBL_CSR]),
    .ctx_req_grant    (ctx_req_grant[TBL_CSR]),
    .ctx_rd_data      (ctx_rd_data[TBL_CSR]),
    .ctx_wr_en        (ctx_wr_en[TBL_CSR]),
    .ctx_wr_data      (ctx_wr_data[TBL_CSR]),
    .dd_req_valid     (dd_req_valid[TBL_CSR]),
    .dd_req_index     (dd_req_index[TBL_CSR]),
    .dd_req_grant     (dd_req_grant[TBL_CSR]),
    .dd_rd_data       (dd_rd_data[TBL_CSR]),
    .dd_wr_en         (dd_wr_en[TBL_CSR]),
    .dd_wr_data       (dd_wr_data[TBL_CSR]),
    .ev               (events),
    .ev_drop          (ev_drop),
    .clearing         (clearing),
    .ev_cmd_error_in  (ev_cmd_error),
    .err_code_in      (err_code),
    .err_cmd_in       (err_cmd),
    .ev_axi_error_in  (ev_axi_error),
    .ev_axi_both_in   (ev_axi_both),
    .axi_err_addr_in  (axi_err_addr),
    .axi_err_write_in (axi_err_write),
    .enable           (enable),
    .write_age        (write_age),
    .irq              (c_irq)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [NUM_LANES-1:0]                  rd_ready_raw;
  logic [NUM_LANES-1:0]                  lane_late_any;
  logic [NUM_LANES-1:0]                  lane_late_open_same;
  logic [NUM_LANES-1:0]                  lane_late_dict_same;
  logic [NUM_LANES-1:0]                  lane_late_new_open;
  logic [NUM_LANES-1:0]                  lane_late_new_dict;
  logic [NUM_LANES-1:0]                  lane_pins_n;
  logic [NUM_LANES-1:0]                  rsp_valid_raw;
  logic [NUM_LANES-1:0]                  rsp_hit;

  logic [NUM_LANES-1:0]                  cmp_valid;
  logic [NUM_LANES-1:0][FLOW_W-1:0]      cmp_flow;
  logic [NUM_LANES-1:0][LINE_W-1:0]      cmp_line;
  logic [NUM_LANES-1:0]                  cmp_dict;
  logic [NUM_LANES-1:0]                  cmp_dict_ok;
  logic [NUM_LANES-1:0]                  l1_advance;
  logic [NUM_LANES-1:0]                  l1_take_moving;
  logic [NUM_LANES-1:0]                  l1_take_waiting;
  logic [NUM_LANES-1:0]                  l1_keep_waiting;
  logic [NUM_LANES-1:0][LINE_W-1:0]      l1_line;
  logic [NUM_LANES-1:0]                  l1_dict;
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0]   l1_hit;
  logic [NUM_LANES-1:0]                  l1_err;
  logic [NUM_LANES-1:0]                  l2_hit;
  logic [NUM_LANES-1:0][ROW_W-1:0]       l2_row_next;
  logic [NUM_LANES-1:0][ROW_W-1:0]       l2_row;
  logic [NUM_LANES-1:0]                  rq_valid;
  logic [NUM_LANES-1:0][BANK_W-1:0]      rq_bank;
  logic [NUM_LANES-1:0]                  rq_own;
  logic [NUM_LANES-1:0][4:0]             rq_group;
  logic [NUM_LANES-1:0]                  rd_grant;
  logic [NUM_LANES-1:0][DATA_W-1:0]      lane_rdata;

  logic [NUM_LANES-1:0]                  sl_valid;
  logic [NUM_LANES-1:0][FLOW_W-1:0]      sl_flow;
  logic [NUM_LANES-1:0][LINE_W-1:0]      sl_line;
  logic [NUM_LANES-1:0]                  sl_dict;
  logic [NUM_LANES-1:0]                  sl_dict_ok;
  logic [NUM_LANES-1:0]                  sl_marked;
  logic [NUM_LANES-1:0]                  sl_was_open;
  logic [NUM_LANES-1:0]                  sl_was_attached;
  logic [NUM_LANES-1:0]                  sr_valid;
  logic [NUM_LANES-1:0]                  sr_error;
  logic [DATA_W-1:0]                     sr_data;
  logic [1:0][DATA_W-1:0]                sr_data_q;
  logic [NUM_LANES-1:0]                  drained;

  // Slow response line
  // The line of a slow response crosses to the lanes over one register,
  // shared by all lanes, and each lane delays its valid and error to match.
  // The register loads every cycle, because a lane reads it only in the
  // cycle after its sr_valid. It is held twice, once for lanes 0 to 3 and
  // once for lanes 4 to 7, so that no copy reaches along the whole lane band.
  always_ff @(posedge clk) begin
    sr_data_q <= {2{sr_data}};
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign lane_pins_n[l] = rst_lane_pins_n[l / 4];

    hwc_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_lanes_n[l]),
      .enable          (enable),
      .clearing        (clearing),
      .rd_valid        (lane_rd_valid[l]),
      .rd_ready        (rd_ready_raw[l]),
      .rd_flow         (lane_rd_flow[l*FLOW_W +: FLOW_W]),
      .rd_offset       (lane_rd_offset[l*OFFSET_W +: OFFSET_W]),
      .cmp_valid       (cmp_valid[l]),
      .cmp_flow        (cmp_flow[l]),
      .cmp_line        (cmp_line[l]),
      .cmp_dict        (cmp_dict[l]),
      .cmp_dict_ok     (cmp_dict_ok[l]),
      .l1_advance      (l1_advance[l]),
      .l1_take_moving  (l1_take_moving[l]),
      .l1_take_waiting (l1_take_waiting[l]),
      .l1_keep_waiting (l1_keep_waiting[l]),
      .l1_line         (l1_line[l]),
      .l1_dict         (l1_dict[l]),
      .l1_err          (l1_err[l]),
      .l2_hit          (l2_hit[l]),
      .l2_row_in       (l2_row_next[l]),
      .rq_valid        (rq_valid[l]),
      .rq_bank         (rq_bank[l]),
      .rq_own          (rq_own[l]),
      .rq_group        (rq_group[l]),
      .rd_grant        (rd_grant[l]),
      .l2_row          (l2_row[l]),
      .bank_data       (lane_rdata[l]),
      .sl_valid        (sl_valid[l]),
      .sl_flow         (sl_flow[l]),
      .sl_line         (sl_line[l]),
      .sl_dict         (sl_dict[l]),
      .sl_dict_ok      (sl_dict_ok[l]),
      .sl_marked       (sl_marked[l]),
      .sl_was_open     (sl_was_open[l]),
      .sl_was_attached (sl_was_attached[l]),
      .sr_valid        (sr_valid[l]),
      .sr_error        (sr_error[l]),
      .sr_data         (sr_data_q[l / 4]),
      .drained         (drained[l]),
      .cmd_seq         (cmd_seq),
      .in_flight       (in_flight),
      .done            (cmd_done),
      .order_flow      (order_flow),
      .late_any        (lane_late_any[l]),
      .late_open_same  (lane_late_open_same[l]),
      .late_dict_same  (lane_late_dict_same[l]),
      .late_new_open   (lane_late_new_open[l]),
      .late_new_dict   (lane_late_new_dict[l]),
      .rsp_valid       (rsp_valid_raw[l]),
      .rsp_data        (lane_rsp_data[l*DATA_W +: DATA_W]),
      .rsp_error       (lane_rsp_error[l]),
      .rsp_hit         (rsp_hit[l])
    );
  end

  assign lane_rd_ready  = rd_ready_raw & lane_pins_n;
  assign late_any       = |lane_late_any;
  assign late_open_same = |lane_late_open_same;
  assign late_dict_same = |lane_late_dict_same;
  assign late_new_open  = |lane_late_new_open;
  assign late_new_dict  = |lane_late_new_dict;
  assign lane_rsp_valid = rsp_valid_raw & lane_pins_n;

  // ==========================================================================
  // Appends
  // ==========================================================================

  logic [NUM_LANES-1:0]                  ap_ready_raw;
  logic [NUM_LANES-1:0][FLOW_W-1:0]      ap_flow;
  logic [NUM_LANES-1:0][DATA_W-1:0]      ap_data;
  logic                                  ap_valid;
  logic [FLOW_W-1:0]                     ap_head_flow;
  logic [DATA_W-1:0]                     ap_head_data;
  logic                                  ap_next_valid;
  logic [FLOW_W-1:0]                     ap_next_flow;
  logic                                  ap_pop;
  logic                                  ap_miss;
  logic                                  ap_drop;
  logic                                  ap_drop_mark;
  logic                                  ap_hold;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_ap
    assign ap_flow[l] = lane_ap_flow[l*FLOW_W +: FLOW_W];
    assign ap_data[l] = lane_ap_data[l*DATA_W +: DATA_W];
  end

  hwc_append u_append (
    .clk        (clk),
    .rst_n      (rst_append_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .clearing   (clearing),
    .ap_valid   (lane_ap_valid),
    .ap_ready   (ap_ready_raw),
    .ap_flow    (ap_flow),
    .ap_data    (ap_data),
    .head_valid (ap_valid),
    .head_flow  (ap_head_flow),
    .head_drop  (ap_drop_mark),
    .head_data  (ap_head_data),
    .next_valid (ap_next_valid),
    .next_flow  (ap_next_flow),
    .pop        (ap_pop),
    .cmd_seq    (cmd_seq),
    .in_flight  (in_flight),
    .done       (cmd_done),
    .order_flow (order_flow),
    .order_seq  (order_seq),
    .older_same (ap_older_same),
    .head_hold  (ap_hold)
  );

  assign lane_ap_ready = ap_ready_raw & lane_pins_n;

  // ==========================================================================
  // Slot directory and eviction order
  // ==========================================================================

  logic                                  spill_valid;
  logic                                  spill_ready;
  spill_t                                spill;
  logic [AXI_ADDR_W-1:0]                 spill_addr;

  logic [NUM_BANKS-1:0]                  wq_ap_push;
  logic [ROW_W-1:0]                      wq_ap_row;
  logic [SLOT_W-1:0]                     wq_ap_slot;
  logic [4:0]                            wq_ap_group;
  logic [NUM_BANKS-1:0]                  wq_fl_push;
  logic [ROW_W-1:0]                      wq_fl_row;
  logic [SLOT_W-1:0]                     wq_fl_slot;
  logic                                  wq_fl_kill;
  logic [NUM_BANKS-1:0]                  wq_pop;
  logic [NUM_BANKS-1:0]                  wq_pop_fill;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]      wq_pop_slot;
  logic                                  probe_valid;
  logic [SLOT_W-1:0]                     probe_slot;
  logic [NUM_BANKS-1:0]                  probe_hit;

  logic                                  beat_valid;
  logic                                  beat_ready;
  rd_beat_t                              beat;
  logic [NUM_SLOTS-1:0]                  beat_slot;
  logic                                  fill_ready;
  logic                                  rf_ready;

  logic [NUM_SLOTS-1:0]                  slot_free;
  logic [NUM_SLOTS-1:0]                  slot_eligible;
  logic [NUM_SLOTS-1:0]                  slot_touch;
  logic [NUM_SLOTS-1:0]                  victim;
  logic                                  vic_found;
  logic                                  vic_take;

  logic [FLOW_W-1:0]                     ms_flow;
  logic [DICT_REF_W-1:0]                 ms_dref;
  logic                                  ms_has_slot;
  logic [LINE_W-1:0]                     ms_end;
  logic                                  ms_has_dict;
  logic                                  ms_dict_room;
  logic [SLOT_W-1:0]                     vic_slot;
  logic                                  vic_valid;
  logic                                  vic_holds_flow;
  logic [FLOW_W-1:0]                     vic_owner;
  logic [LINE_W-1:0]                     vic_end;
  logic [1:0]                            vic_gen;
  logic [NUM_SLOTS-1:0]                  wb_request;
  logic [SLOT_W-1:0]                     peek_slot;
  logic [FLOW_W-1:0]                     peek_owner;
  logic [LINE_W-1:0]                     peek_end;
  logic                                  al_valid;
  logic [SLOT_W-1:0]                     al_slot;
  logic                                  al_dict;
  logic [FLOW_W-1:0]                     al_owner;
  logic [DD_BASE_W-1:0]                  al_base;
  logic [LINE_W-1:0]                     al_end;
  logic [DICT_REF_W-1:0]                 al_dref;
  logic                                  al_attached;
  logic [1:0]                            al_gen;
  logic                                  rel_valid;
  logic [SLOT_W-1:0]                     rel_slot;
  logic                                  ms_dict_busy;
  logic                                  ev_fill;

  hwc_slot_dir u_slot_dir (
    .clk             (clk),
    .rst_n           (rst_dir_n),
    .cmp_valid       (cmp_valid),
    .cmp_flow        (cmp_flow),
    .cmp_line        (cmp_line),
    .cmp_dict        (cmp_dict),
    .cmp_dict_ok     (cmp_dict_ok),
    .l1_advance      (l1_advance),
    .l1_take_moving  (l1_take_moving),
    .l1_take_waiting (l1_take_waiting),
    .l1_keep_waiting (l1_keep_waiting),
    .l1_line         (l1_line),
    .l1_dict         (l1_dict),
    .l1_hit          (l1_hit),
    .l1_err          (l1_err),
    .l2_hit          (l2_hit),
    .l2_row          (l2_row_next),
    .ap_valid        (ap_valid),
    .ap_flow         (ap_head_flow),
    .ap_next_valid   (ap_next_valid),
    .ap_next_flow    (ap_next_flow),
    .ap_drop         (ap_drop),
    .ap_drop_mark    (ap_drop_mark),
    .ap_hold         (ap_hold),
    .ap_pop          (ap_pop),
    .ap_miss         (ap_miss),
    .ev_drop         (ev_drop),
    .spill_ready     (spill_ready),
    .spill_valid     (spill_valid),
    .spill_addr      (spill_addr),
    .wq_ap_push      (wq_ap_push),
    .wq_ap_row       (wq_ap_row),
    .wq_ap_slot      (wq_ap_slot),
    .wq_ap_group     (wq_ap_group),
    .fill_valid      (beat_valid && beat.kind == RD_FILL),
    .fill_beat       (beat),
    .fill_slot       (beat_slot),
    .fill_ready      (fill_ready),
    .wq_fl_push      (wq_fl_push),
    .wq_fl_row       (wq_fl_row),
    .wq_fl_slot      (wq_fl_slot),
    .wq_fl_kill      (wq_fl_kill),
    .wq_pop          (wq_pop),
    .wq_pop_fill     (wq_pop_fill),
    .wq_pop_slot     (wq_pop_slot),
    .probe_valid     (probe_valid),
    .probe_slot      (probe_slot),
    .probe_hit       (probe_hit),
    .slot_free       (slot_free),
    .slot_eligible   (slot_eligible),
    .slot_touch      (slot_touch),
    .victim          (victim),
    .ms_flow         (ms_flow),
    .ms_dref         (ms_dref),
    .ms_has_slot     (ms_has_slot),
    .ms_end          (ms_end),
    .ms_has_dict     (ms_has_dict),
    .ms_dict_room    (ms_dict_room),
    .vic_slot        (vic_slot),
    .vic_valid       (vic_valid),
    .vic_holds_flow  (vic_holds_flow),
    .vic_owner       (vic_owner),
    .vic_end         (vic_end),
    .vic_gen         (vic_gen),
    .wb_request      (wb_request),
    .peek_slot       (peek_slot),
    .peek_owner      (peek_owner),
    .peek_end        (peek_end),
    .al_valid        (al_valid),
    .al_dict         (al_dict),
    .al_owner        (al_owner),
    .al_base         (al_base),
    .al_end          (al_end),
    .al_dref         (al_dref),
    .al_attached     (al_attached),
    .al_gen          (al_gen),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .ms_dict_busy    (ms_dict_busy),
    .ms_busy_dref    (ms_dref),
    .done            (cmd_done),
    .dir_valid       (dir_valid),
    .dir_ready       (dir_ready),
    .dir_cmd         (dir_cmd),
    .ev_fill         (ev_fill)
  );

  hwc_evict_order u_evict_order (
    .clk      (clk),
    .rst_n    (rst_evict_n),
    .free     (slot_free),
    .eligible (slot_eligible),
    .touch    (slot_touch),
    .take     (vic_take),
    .victim   (victim),
    .found    (vic_found)
  );

  assign spill.addr = spill_addr;
  assign spill.data = ap_head_data;

  // ==========================================================================
  // Miss handler
  // ==========================================================================

  logic                                  rd_valid;
  logic                                  rd_ready;
  rd_req_t                               rd_req;
  logic                                  ev_miss;
  logic                                  ev_refetch;
  logic                                  ev_evict;

  hwc_miss u_miss (
    .clk            (clk),
    .rst_n          (rst_miss_n),
    .sl_valid       (sl_valid),
    .sl_flow        (sl_flow),
    .sl_line        (sl_line),
    .sl_dict        (sl_dict),
    .sl_dict_ok     (sl_dict_ok),
    .sl_marked      (sl_marked),
    .sl_was_open    (sl_was_open),
    .sl_was_attached(sl_was_attached),
    .drained        (drained),
    .sr_valid       (sr_valid),
    .sr_error       (sr_error),
    .sr_data        (sr_data),
    .am_valid       (ap_miss),
    .am_flow        (ap_head_flow),
    .am_drop_mark   (ap_drop_mark),
    .ctx_unwritten  (ctx_unwritten),
    .am_drop        (ap_drop),
    .ms_flow        (ms_flow),
    .ms_dref        (ms_dref),
    .ms_has_slot    (ms_has_slot),
    .ms_end         (ms_end),
    .ms_has_dict    (ms_has_dict),
    .ms_dict_room   (ms_dict_room),
    .vic_found      (vic_found),
    .vic_slot       (vic_slot),
    .vic_valid      (vic_valid),
    .vic_holds_flow (vic_holds_flow),
    .vic_owner      (vic_owner),
    .vic_end        (vic_end),
    .vic_gen        (vic_gen),
    .vic_take       (vic_take),
    .wb_request     (wb_request),
    .peek_slot      (peek_slot),
    .peek_owner     (peek_owner),
    .peek_end       (peek_end),
    .al_valid       (al_valid),
    .al_slot        (al_slot),
    .al_dict        (al_dict),
    .al_owner       (al_owner),
    .al_base        (al_base),
    .al_end         (al_end),
    .al_dref        (al_dref),
    .al_attached    (al_attached),
    .al_gen         (al_gen),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .dict_busy      (ms_dict_busy),
    .ctx_req_valid  (ctx_req_valid[TBL_MISS]),
    .ctx_req_flow   (ctx_req_flow[TBL_MISS]),
    .ctx_req_grant  (ctx_req_grant[TBL_MISS]),
    .ctx_rd_data    (ctx_rd_data[TBL_MISS]),
    .ctx_wr_en      (ctx_wr_en[TBL_MISS]),
    .ctx_wr_data    (ctx_wr_data[TBL_MISS]),
    .dd_req_valid   (dd_req_valid[TBL_MISS]),
    .dd_req_index   (dd_req_index[TBL_MISS]),
    .dd_req_grant   (dd_req_grant[TBL_MISS]),
    .dd_rd_data     (dd_rd_data[TBL_MISS]),
    .dd_wr_en       (dd_wr_en[TBL_MISS]),
    .dd_wr_data     (dd_wr_data[TBL_MISS]),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_req         (rd_req),
    .rf_valid       (beat_valid && beat.kind == RD_REFETCH),
    .rf_beat        (beat),
    .rf_ready       (rf_ready),
    .ev_miss        (ev_miss),
    .ev_refetch     (ev_refetch),
    .ev_evict       (ev_evict)
  );

  assign beat_ready = (beat.kind == RD_FILL) ? fill_ready : rf_ready;

  // ==========================================================================
  // Crossbar and tail banks
  // ==========================================================================

  logic [NUM_BANKS-1:0]                  wq_valid;
  logic [NUM_BANKS-1:0]                  wq_aged;
  logic [NUM_BANKS-1:0]                  wq_fill;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]      wq_slot;
  logic [NUM_BANKS-1:0][4:0]             wq_group;
  logic [NUM_BANKS-1:0]                  wr_grant;
  logic [NUM_BANKS-1:0]                  bank_rd;
  logic [NUM_BANKS-1:0][ROW_W-1:0]       bank_row;
  logic [NUM_BANKS-1:0][DATA_W-1:0]      bank_rdata;
  logic [ROW_W-1:0]                      fill_row_q;
  logic [SLOT_W-1:0]                     fill_slot_q;
  logic [DATA_W-1:0]                     ap_line_q;
  logic [AXI_DATA_W-1:0]                 fill_beat_q;
  logic [AXI_DATA_W-1:0]                 fill_line_q;

  // Fill push fields
  // A fill push enters its bank's queue one cycle after the decision, and
  // all banks take its row and slot from this one register.
  always_ff @(posedge clk) begin
    fill_row_q  <= wq_fl_row;
    fill_slot_q <= wq_fl_slot;
  end

  // Write queue lines
  // The banks write an entry's line one cycle after its push, from these
  // registers: the append head of the previous cycle, and the beat of two
  // cycles back, because a fill push enters its queue one cycle after the
  // decision.
  always_ff @(posedge clk) begin
    ap_line_q   <= ap_head_data;
    fill_beat_q <= beat.data;
    fill_line_q <= fill_beat_q;
  end

  hwc_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_xbar_n),
    .rq_valid   (rq_valid),
    .rq_bank    (rq_bank),
    .rq_own     (rq_own),
    .rq_group   (rq_group),
    .l1_hit     (l1_hit),
    .rd_grant   (rd_grant),
    .wq_valid   (wq_valid),
    .wq_aged    (wq_aged),
    .wq_fill    (wq_fill),
    .wq_slot    (wq_slot),
    .wq_group   (wq_group),
    .wr_grant   (wr_grant),
    .l2_row     (l2_row),
    .bank_rd    (bank_rd),
    .bank_row   (bank_row),
    .bank_rdata (bank_rdata),
    .lane_rdata (lane_rdata)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    hwc_tail_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_banks_n[b]),
      .scan_en     (scan_en),
      .write_age   (write_age),
      .ap_push     (wq_ap_push[b]),
      .ap_row      (wq_ap_row),
      .ap_slot     (wq_ap_slot),
      .ap_group    (wq_ap_group),
      .ap_data     (ap_line_q),
      .fl_push     (wq_fl_push[b]),
      .fl_row      (fill_row_q),
      .fl_slot     (fill_slot_q),
      .fl_data     (fill_line_q[(b % 2)*DATA_W +: DATA_W]),
      .fl_kill     (wq_fl_kill),
      .head_valid  (wq_valid[b]),
      .head_aged   (wq_aged[b]),
      .head_fill   (wq_fill[b]),
      .head_slot   (wq_slot[b]),
      .head_group  (wq_group[b]),
      .wr_grant    (wr_grant[b]),
      .rd_en       (bank_rd[b]),
      .rd_row      (bank_row[b]),
      .pop         (wq_pop[b]),
      .pop_fill    (wq_pop_fill[b]),
      .pop_slot    (wq_pop_slot[b]),
      .probe_valid (probe_valid),
      .probe_slot  (probe_slot),
      .probe_hit   (probe_hit[b]),
      .rdata       (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Spill and fill
  // ==========================================================================

  logic axi_awvalid_raw;
  logic axi_wvalid_raw;
  logic axi_bready_raw;
  logic axi_arvalid_raw;
  logic axi_rready_raw;

  hwc_spill_fill u_spill_fill (
    .clk           (clk),
    .rst_n         (rst_sf_n),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill         (spill),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_req        (rd_req),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat          (beat),
    .beat_slot     (beat_slot),
    .axi_awvalid   (axi_awvalid_raw),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid_raw),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready_raw),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid_raw),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready_raw),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ev_spill      (ev_spill),
    .ev_axi_error  (ev_axi_error),
    .ev_axi_both   (ev_axi_both),
    .axi_err_addr  (axi_err_addr),
    .axi_err_write (axi_err_write)
  );

  assign axi_awvalid = axi_awvalid_raw && rst_aw_pins_n;
  assign axi_wvalid  = axi_wvalid_raw && rst_axi_pins_n;
  assign axi_bready  = axi_bready_raw && rst_axi_pins_n;
  assign axi_arvalid = axi_arvalid_raw && rst_axi_pins_n;
  assign axi_rready  = axi_rready_raw && rst_axi_pins_n;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [3:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int l = 0; l < NUM_LANES; l++) hit_count += 4'(rsp_hit[l]);
  end

  assign events.hits      = hit_count;
  assign events.refetch   = ev_refetch;
  assign events.miss      = ev_miss;
  assign events.evict     = ev_evict;
  assign events.fill      = ev_fill;
  assign events.spill     = ev_spill;
  assign events.axi_error = ev_axi_error;
  assign events.cmd       = ev_cmd;
  assign events.cmd_error = ev_cmd_error;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
