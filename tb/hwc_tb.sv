// ============================================================================
// hwc_tb.sv : self-checking top-level testbench
// ============================================================================

module hwc_tb;

  import hwc_pkg::*;
  import hwc_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h0C;
  localparam logic [7:0] REG_HITS         = 8'h10;
  localparam logic [7:0] REG_MISSES       = 8'h14;
  localparam logic [7:0] REG_REFETCHES    = 8'h18;
  localparam logic [7:0] REG_EVICTIONS    = 8'h1C;
  localparam logic [7:0] REG_FILLS        = 8'h20;
  localparam logic [7:0] REG_SPILLS       = 8'h24;
  localparam logic [7:0] REG_COMMANDS     = 8'h28;
  localparam logic [7:0] REG_CMD_ERRORS   = 8'h2C;
  localparam logic [7:0] REG_AXI_ERRORS   = 8'h30;
  localparam logic [7:0] REG_ERR_CODE     = 8'h34;
  localparam logic [7:0] REG_ERR_CMD_LO   = 8'h38;
  localparam logic [7:0] REG_ERR_CMD_HI   = 8'h3C;
  localparam logic [7:0] REG_AXI_ADDR_LO  = 8'h40;
  localparam logic [7:0] REG_AXI_ADDR_HI  = 8'h44;
  localparam logic [7:0] REG_TBL_INDEX    = 8'h50;
  localparam logic [7:0] REG_TBL_DATA_LO  = 8'h54;
  localparam logic [7:0] REG_TBL_DATA_HI  = 8'h58;
  localparam logic [7:0] REG_TBL_CTRL     = 8'h5C;

  localparam logic [31:0] CTRL_RESET      = 32'h0000_0801;
  localparam logic [31:0] CTRL_MASK       = 32'h0003_0F01;
  localparam logic [31:0] TBL_INDEX_MASK  = 32'h0001_0FFF;

`ifdef HWC_DICT_SHARING
  localparam bit SHARING = 1;
`else
  localparam bit SHARING = 0;
`endif

  localparam int unsigned TAIL = TAIL_LINES;
  localparam int unsigned GUARD_CYCLES = 64;
  localparam int unsigned HIT_LATENCY = 6;
  localparam int unsigned STAGE_LINES = 128;
  localparam int unsigned WRITE_AGE_MAX = 15;

  // Timing checks on directed reads
  localparam int TIMING_NONE  = 0;
  localparam int TIMING_EXACT = 1;
  localparam int TIMING_FAIR  = 2;
  localparam int TIMING_AGED  = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  period_ns;

  initial begin
    clk       = 0;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // The fabric clock starts at an odd offset so that its edges walk across the core's.
  // A test may change its half period between edges to try other clock ratios.
  real hclk_half_ns;

  initial begin
    hclk         = 0;
    hclk_half_ns = 1.25;
    #(0.377ns);
    forever
      #(hclk_half_ns * 1ns) hclk = ~hclk;
  end

  // ==========================================================================
  // Design and bus models
  // ==========================================================================

  logic [NUM_LANES-1:0]          lane_rd_valid;
  logic [NUM_LANES-1:0]          lane_rd_ready;
  logic [NUM_LANES*FLOW_W-1:0]   lane_rd_flow;
  logic [NUM_LANES*OFFSET_W-1:0] lane_rd_offset;
  logic [NUM_LANES-1:0]          lane_rsp_valid;
  logic [NUM_LANES*DATA_W-1:0]   lane_rsp_data;
  logic [NUM_LANES-1:0]          lane_rsp_error;
  logic [NUM_LANES-1:0]          lane_ap_valid;
  logic [NUM_LANES-1:0]          lane_ap_ready;
  logic [NUM_LANES*FLOW_W-1:0]   lane_ap_flow;
  logic [NUM_LANES*DATA_W-1:0]   lane_ap_data;
  logic                          cmd_valid;
  logic                          cmd_ready;
  logic [CMD_W-1:0]              cmd_data;

  logic                          axi_awvalid;
  logic                          axi_awready;
  logic [AXI_ID_W-1:0]           axi_awid;
  logic [AXI_ADDR_W-1:0]         axi_awaddr;
  logic [7:0]                    axi_awlen;
  logic [2:0]                    axi_awsize;
  logic [1:0]                    axi_awburst;
  logic                          axi_wvalid;
  logic                          axi_wready;
  logic [AXI_DATA_W-1:0]         axi_wdata;
  logic [AXI_STRB_W-1:0]         axi_wstrb;
  logic                          axi_wlast;
  logic                          axi_bvalid;
  logic                          axi_bready;
  logic [AXI_ID_W-1:0]           axi_bid;
  logic [1:0]                    axi_bresp;
  logic                          axi_arvalid;
  logic                          axi_arready;
  logic [AXI_ID_W-1:0]           axi_arid;
  logic [AXI_ADDR_W-1:0]         axi_araddr;
  logic [7:0]                    axi_arlen;
  logic [2:0]                    axi_arsize;
  logic [1:0]                    axi_arburst;
  logic                          axi_rvalid;
  logic                          axi_rready;
  logic [AXI_ID_W-1:0]           axi_rid;
  logic [AXI_DATA_W-1:0]         axi_rdata;
  logic [1:0]                    axi_rresp;
  logic                          axi_rlast;

  logic                          ahb_hsel;
  logic [CSR_ADDR_W-1:0]         ahb_haddr;
  logic [1:0]                    ahb_htrans;
  logic                          ahb_hwrite;
  logic [2:0]                    ahb_hsize;
  logic [CSR_DATA_W-1:0]         ahb_hwdata;
  logic                          ahb_hready;
  logic                          ahb_hreadyout;
  logic [CSR_DATA_W-1:0]         ahb_hrdata;
  logic                          ahb_hresp;
  logic                          ahb_irq;

  logic                          scan_en;
  logic [15:0]                   scan_in;
  logic [15:0]                   scan_out;

  assign scan_en    = 1'b0;
  assign scan_in    = 16'h0000;
  assign ahb_hready = ahb_hreadyout;

  hwc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .lane_rd_valid  (lane_rd_valid),
    .lane_rd_ready  (lane_rd_ready),
    .lane_rd_flow   (lane_rd_flow),
    .lane_rd_offset (lane_rd_offset),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .lane_rsp_error (lane_rsp_error),
    .lane_ap_valid  (lane_ap_valid),
    .lane_ap_ready  (lane_ap_ready),
    .lane_ap_flow   (lane_ap_flow),
    .lane_ap_data   (lane_ap_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hwc_axi_mem mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  hwc_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Stimulus queues and traffic settings
  // ==========================================================================

  typedef struct {
    int          flow;
    logic [23:0] offset;
    int          gap;
    bit          measured;
    int          timing;
  } read_request_t;

  typedef struct {
    int    flow;
    line_t data;
    int    gap;
    bit    measured;
  } append_request_t;

  typedef struct {
    logic [63:0] data;
    bit          measured;
  } command_request_t;

  read_request_t    read_queue[NUM_LANES][$];
  append_request_t  append_queue[NUM_LANES][$];
  command_request_t command_queue[$];
  hwc_read          outstanding[NUM_LANES][$];

  read_request_t    read_presented[NUM_LANES];
  append_request_t  append_presented[NUM_LANES];
  command_request_t command_presented;
  int               read_gap[NUM_LANES];
  int               append_gap[NUM_LANES];
  longint           read_wait[NUM_LANES];
  longint           append_wait[NUM_LANES];
  longint           command_wait;
  longint           command_accepted;
  longint           timing_last[NUM_LANES];

  // Appends into one bank whose writes must wait their age before a read loses
  bit               aged_on;
  int unsigned      aged_bank;
  longint           aged_from;

  hwc_random        rng;
  longint           cycle;
  longint           release_cycle;
  bit               in_reset;
  bit               enable_low;
  int               last_command_codes;
  longint           cycle_limit;

  // Random traffic
  bit               traffic_on;
  int unsigned      read_percent;
  int unsigned      append_percent;
  int unsigned      command_percent;
  int unsigned      dict_percent;
  int unsigned      drop_percent;
  int               pool[$];
  int               dead_pool[$];
  logic [23:0]      hash_pool[$];
  int unsigned      next_flow_base;
  int unsigned      next_dict_base;

  // Figures
  longint           reads_measured;
  longint           reads_first;
  longint           reads_last;
  longint           reads_answered;
  int               hit_latency_max;
  longint           appends_measured;
  longint           appends_first;
  longint           appends_last;
  longint           commands_measured;
  longint           commands_first;
  longint           commands_last;
  int unsigned      refetches_first;
  int unsigned      refetches_last;

  // Appends accepted since the last core reset, which set the append queue's pointers
  int unsigned      appends_since_reset;

  // Refetches kept in flight on every lane
  int               refetch_depth;
  int               refetch_flow[NUM_LANES];
  int unsigned      refetch_count[NUM_LANES];

  // Counters or interrupt status cleared in mid-traffic, known only as bounds
  bit               counters_loose;
  bit               irq_loose;

  // Fill bursts seen on the R channel
  int unsigned      r_beats;
  int unsigned      fill_bursts;

  // Write and read errors answered in one cycle, and in two cycles running
  bit               error_pair;
  int unsigned      error_pairs_running;

  // AXI error expectations
  int unsigned      axi_errors_base;
  int unsigned      irq_axi_base;
  int unsigned      spills_base;

  string            test_name;
  int unsigned      seed;
  bit               trace;

  // ==========================================================================
  // Lane, command and reset monitor and drivers
  // ==========================================================================

  function automatic void start_measure();
    reads_measured    = 0;
    reads_first       = -1;
    reads_last        = 0;
    reads_answered    = 0;
    hit_latency_max   = 0;
    appends_measured  = 0;
    appends_first     = -1;
    appends_last      = 0;
    commands_measured = 0;
    commands_first    = -1;
    commands_last     = 0;
  endfunction

  function automatic real rate(longint count, longint first, longint last);
    if (count == 0 || first < 0)
      return 0.0;
    return real'(count) / real'(last - first + 1);
  endfunction

  function automatic void on_core_reset();
    foreach (outstanding[lane])
      outstanding[lane].delete();
    model.reset_core();
    foreach (read_presented[lane])
      if (lane_rd_valid[lane])
        model.flows[read_presented[lane].flow].lane_refs++;
    foreach (append_presented[lane])
      if (lane_ap_valid[lane])
        model.flows[append_presented[lane].flow].lane_refs++;
    axi_errors_base = 0;
    irq_axi_base    = 0;
    spills_base     = 0;
    appends_since_reset = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (lane_rd_ready != 0 || lane_ap_ready != 0 || lane_rsp_valid != 0 || cmd_ready)
      bench_fail($sformatf("lane or command handshake signal high in reset: rd_ready %b ap_ready %b rsp_valid %b cmd_ready %b",
                           lane_rd_ready, lane_ap_ready, lane_rsp_valid, cmd_ready));
    if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
      bench_fail($sformatf("AXI valid or ready high in reset: aw %b w %b ar %b b %b r %b",
                           axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endfunction

  function automatic void take_response(int lane);
    hwc_read item;
    string   message;
    longint  latency;
    if (outstanding[lane].size() == 0) begin
      bench_fail($sformatf("lane %0d response with no read outstanding", lane));
      return;
    end
    item = outstanding[lane].pop_front();
    item.answer_cycle = cycle;
    item.answer_error = lane_rsp_error[lane];
    if (trace)
      $display("%0d response lane %0d flow %0d offset %h error %0d data %h", cycle, lane, item.flow,
               item.offset, lane_rsp_error[lane], lane_rsp_data[lane*DATA_W +: DATA_W]);
    message = model.check_read(item, lane_rsp_error[lane], lane_rsp_data[lane*DATA_W +: DATA_W], cycle);
    if (message != "")
      bench_fail(message);
    model.flows[item.flow].lane_refs--;
    latency = cycle - item.accept_cycle;
    if (item.measured && latency > hit_latency_max)
      hit_latency_max = int'(latency);
    if (item.measured)
      reads_answered = cycle;
    if (item.timing == TIMING_EXACT && latency != HIT_LATENCY)
      bench_fail($sformatf("lane %0d hit on a free bank answered after %0d cycles, expected %0d",
                           lane, latency, HIT_LATENCY));
  endfunction

  always @(posedge clk) begin
    int accepted_appends;
    cycle     = cycle + 1;
    now_cycle = cycle;

    if (cycle_limit > 0 && cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $fatal(1, "watchdog");
    end

    if (!rst_n) begin
      if (!in_reset)
        on_core_reset();
      in_reset = 1;
      if (checks_on)
        check_reset_outputs();
    end else begin
      if (in_reset)
        release_cycle = cycle;
      in_reset = 0;

      if (checks_on) begin
        if (cycle - release_cycle < 256 && (lane_rd_ready != 0 || lane_ap_ready != 0 || cmd_ready))
          bench_fail("lane or command port ready during the clearing walk");
        if (enable_low && (lane_rd_ready != 0 || lane_ap_ready != 0 || cmd_ready))
          bench_fail("lane or command port ready with CTRL.ENABLE low");
      end

      // Responses
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_rsp_valid[lane])
          take_response(lane);

      // Commands
      if (cmd_valid && cmd_ready) begin
        last_command_codes = int'(model.apply_command(command_presented.data));
        command_accepted   = cycle;
        if (trace)
          $display("%0d command %h codes %b", cycle, command_presented.data, last_command_codes);
        if (command_presented.data[63:60] inside {CMD_OPEN, CMD_CLOSE, CMD_ATTACH, CMD_DETACH})
          model.flows[command_presented.data[59:48]].busy_until = cycle + GUARD_CYCLES;
        if (command_presented.measured) begin
          commands_measured++;
          if (commands_first < 0) begin
            commands_first  = cycle;
            refetches_first = mem.refetches;
          end
          commands_last  = cycle;
          refetches_last = mem.refetches;
        end
      end

      // Appends
      accepted_appends = 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_ap_valid[lane] && lane_ap_ready[lane]) begin
          accepted_appends++;
          appends_since_reset++;
          if (trace)
            $display("%0d append lane %0d flow %0d line %h", cycle, lane, append_presented[lane].flow,
                     model.flows[append_presented[lane].flow].end_line);
          if (aged_on && model.flows[append_presented[lane].flow].end_line % NUM_BANKS == aged_bank)
            aged_from = cycle;
          model.append(append_presented[lane].flow, append_presented[lane].data, cycle);
          model.flows[append_presented[lane].flow].lane_refs--;
          model.flows[append_presented[lane].flow].last_lane_cycle = cycle;
          if (append_presented[lane].measured) begin
            appends_measured++;
            if (appends_first < 0)
              appends_first = cycle;
            appends_last = cycle;
          end
        end
      if (accepted_appends > 1)
        bench_fail($sformatf("%0d appends accepted in one cycle", accepted_appends));

      // Reads
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_rd_valid[lane] && lane_rd_ready[lane]) begin
          hwc_read item;
          item = model.accept_read(lane, read_presented[lane].flow, read_presented[lane].offset, cycle);
          item.measured = read_presented[lane].measured;
          item.timing   = read_presented[lane].timing;
          check_accept_timing(lane, item.timing);
          if (trace)
            $display("%0d read lane %0d flow %0d offset %h end %h", cycle, lane, item.flow,
                     item.offset, item.end_line);
          outstanding[lane].push_back(item);
          model.flows[read_presented[lane].flow].last_lane_cycle = cycle;
          if (item.measured) begin
            reads_measured++;
            if (reads_first < 0)
              reads_first = cycle;
            reads_last = cycle;
          end
        end
    end

    drive_lanes();
    drive_command();
    check_stalls();
  end

  // Back-to-back hits on free banks are accepted every cycle, and lanes that meet on one
  // bank take turns. A turn is allowed one cycle beyond the number of lanes, because the
  // rotation may start from any lane when a request arrives.
  function automatic void check_accept_timing(int lane, int timing);
    if (timing == TIMING_NONE)
      return;
    if (timing_last[lane] >= 0) begin
      if (timing == TIMING_EXACT && cycle - timing_last[lane] != 1)
        bench_fail($sformatf("lane %0d hit on a free bank accepted %0d cycles after the previous one",
                             lane, cycle - timing_last[lane]));
      if (timing == TIMING_FAIR && cycle - timing_last[lane] > NUM_LANES + 1)
        bench_fail($sformatf("lane %0d waited %0d cycles for a shared bank", lane,
                             cycle - timing_last[lane]));
      if (timing == TIMING_AGED && cycle - timing_last[lane] != 1 && cycle - aged_from < WRITE_AGE_MAX)
        bench_fail($sformatf("lane %0d lost its bank to a write accepted %0d cycles before, below the write age %0d",
                             lane, cycle - aged_from, WRITE_AGE_MAX));
    end
    timing_last[lane] = cycle;
  endfunction

  // Rotate garbage onto idle request fields, so that the design must qualify them by valid.
  function automatic void drive_lanes();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bit read_free;
      bit append_free;
      read_free   = !lane_rd_valid[lane] || (lane_rd_ready[lane] && rst_n);
      append_free = !lane_ap_valid[lane] || (lane_ap_ready[lane] && rst_n);

      if (read_free) begin
        read_request_t request;
        bit            have;
        have = 0;
        if (lane_rd_valid[lane])
          read_gap[lane] = read_presented[lane].gap;
        if (read_gap[lane] > 0) begin
          read_gap[lane]--;
        end else if (read_queue[lane].size() != 0) begin
          request = read_queue[lane].pop_front();
          have = 1;
        end else if (refetch_depth != 0 && outstanding[lane].size() < refetch_depth) begin
          have = refetch_read(lane, request);
        end else if (traffic_on && rng.chance(read_percent)) begin
          have = random_read(request);
        end
        if (have) begin
          read_presented[lane] = request;
          model.flows[request.flow].lane_refs++;
          lane_rd_valid[lane] <= 1;
          lane_rd_flow[lane*FLOW_W +: FLOW_W]       <= request.flow[FLOW_W-1:0];
          lane_rd_offset[lane*OFFSET_W +: OFFSET_W] <= request.offset;
          read_wait[lane] = cycle;
        end else begin
          lane_rd_valid[lane] <= 0;
          lane_rd_flow[lane*FLOW_W +: FLOW_W]       <= FLOW_W'(rng.next());
          lane_rd_offset[lane*OFFSET_W +: OFFSET_W] <= OFFSET_W'(rng.next());
        end
      end

      if (append_free) begin
        append_request_t request;
        bit              have;
        have = 0;
        if (lane_ap_valid[lane])
          append_gap[lane] = append_presented[lane].gap;
        if (append_gap[lane] > 0) begin
          append_gap[lane]--;
        end else if (append_queue[lane].size() != 0) begin
          request = append_queue[lane].pop_front();
          have = 1;
        end else if (traffic_on && rng.chance(append_percent)) begin
          have = random_append(request);
        end
        if (have) begin
          append_presented[lane] = request;
          model.flows[request.flow].lane_refs++;
          lane_ap_valid[lane] <= 1;
          lane_ap_flow[lane*FLOW_W +: FLOW_W]   <= request.flow[FLOW_W-1:0];
          lane_ap_data[lane*DATA_W +: DATA_W]   <= request.data;
          append_wait[lane] = cycle;
        end else begin
          lane_ap_valid[lane] <= 0;
          lane_ap_flow[lane*FLOW_W +: FLOW_W]   <= FLOW_W'(rng.next());
          lane_ap_data[lane*DATA_W +: DATA_W]   <= rng.line();
        end
      end
    end
  endfunction

  function automatic void drive_command();
    command_request_t request;
    bit               have;
    if (cmd_valid && !(cmd_ready && rst_n))
      return;
    have = 0;
    if (command_queue.size() != 0) begin
      request = command_queue.pop_front();
      have = 1;
    end else if (traffic_on && rng.chance(command_percent)) begin
      have = random_command(request);
    end
    if (have) begin
      command_presented = request;
      if (request.data[63:60] inside {CMD_OPEN, CMD_CLOSE, CMD_ATTACH, CMD_DETACH})
        model.flows[request.data[59:48]].busy_until = cycle + 1000000;
      cmd_valid <= 1;
      cmd_data  <= request.data;
      command_wait = cycle;
    end else begin
      cmd_valid <= 0;
      cmd_data  <= rng.next();
    end
  endfunction

  // A request that waits far longer than any miss or write can take has hung.
  function automatic void check_stalls();
    if (!rst_n || enable_low)
      return;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_rd_valid[lane] && cycle - read_wait[lane] > 30000)
        bench_fail($sformatf("lane %0d read of flow %0d not accepted for 30000 cycles", lane,
                             read_presented[lane].flow));
      if (lane_ap_valid[lane] && cycle - append_wait[lane] > 30000)
        bench_fail($sformatf("lane %0d append to flow %0d not accepted for 30000 cycles", lane,
                             append_presented[lane].flow));
      if (outstanding[lane].size() != 0) begin
        hwc_read oldest;
        oldest = outstanding[lane][0];
        if (cycle - oldest.accept_cycle > 30000)
          bench_fail($sformatf("lane %0d read of flow %0d offset %h accepted at %0d has no response (%s)",
                               lane, oldest.flow, oldest.offset, oldest.accept_cycle, mem.state()));
      end
    end
    if (cmd_valid && cycle - command_wait > 30000)
      bench_fail($sformatf("command %h not accepted for 30000 cycles", command_presented.data));
  endfunction

  // Read bursts of one fill group seen to end on the R channel
  always @(posedge clk) begin
    if (!rst_n) begin
      r_beats = 0;
    end else if (axi_rvalid && axi_rready) begin
      r_beats++;
      if (axi_rlast) begin
        if (r_beats == NUM_BANKS / 2)
          fill_bursts++;
        r_beats = 0;
      end
    end
  end

  always @(posedge clk) begin
    bit pair;
    pair = rst_n && axi_bvalid && axi_bready && axi_bresp != 2'b00 &&
           axi_rvalid && axi_rready && axi_rresp != 2'b00;
    if (pair && error_pair)
      error_pairs_running++;
    error_pair = pair;
  end

  // Interrupt and fabric reset rules
  always @(posedge hclk)
    if (checks_on && !hresetn && ahb_irq)
      bench_fail("ahb_irq high while hresetn is low");

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic bit pick_flow(output int flow);
    for (int tries = 0; tries < 8; tries++) begin
      flow = pool[rng.below(pool.size())];
      if (model.flows[flow].busy_until < cycle)
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [23:0] own_offset(int unsigned line);
    return {1'b0, line[LINE_W-1:0], 4'(rng.next())};
  endfunction

  function automatic logic [23:0] dict_offset(int unsigned line);
    return {1'b1, 7'h00, line[11:0], 4'(rng.next())};
  endfunction

  function automatic logic [23:0] random_offset(int flow_number);
    hwc_flow     flow;
    int unsigned pick;
    int unsigned distance;
    int unsigned line;
    int unsigned length;
    flow = model.flows[flow_number];
    pick = rng.below(100);
    if (pick < dict_percent) begin
      length = flow.attached ? model.dicts[flow.dict_index].length : 64;
      line = rng.below(length + 3);
      if (rng.chance(4))
        return {1'b1, 7'(rng.range(1, 127)), line[11:0], 4'h0};
      return dict_offset(line);
    end
    pick = rng.below(100);
    if (pick < 55)
      distance = rng.below(TAIL);
    else if (pick < 70)
      distance = rng.below(1024);
    else if (pick < 77)
      distance = rng.below(RETAIN);
    else if (pick < 81)
      distance = RETAIN - 2 + rng.below(4);
    else if (pick < 91)
      distance = LINE_MASK - rng.below(4);
    else
      distance = rng.below(16);
    line = (flow.end_line - 1 - distance) & LINE_MASK;
    return own_offset(line);
  endfunction

  function automatic bit random_read(output read_request_t request);
    int flow;
    if (!pick_flow(flow))
      return 0;
    request.flow     = flow;
    request.offset   = random_offset(flow);
    request.gap      = rng.chance(70) ? 0 : rng.below(4);
    request.measured = 0;
    request.timing   = TIMING_NONE;
    return 1;
  endfunction

  // Lines from 1,024 to 2,047 below the end, well out of the tail and inside the history
  function automatic bit refetch_read(int lane, output read_request_t request);
    int unsigned line;
    line = model.flows[refetch_flow[lane]].end_line - 1024 - refetch_count[lane] % 1024;
    refetch_count[lane]++;
    request.flow     = refetch_flow[lane];
    request.offset   = own_offset(line & LINE_MASK);
    request.gap      = 0;
    request.measured = 0;
    request.timing   = TIMING_NONE;
    return 1;
  endfunction

  function automatic bit random_append(output append_request_t request);
    int flow;
    if (!pick_flow(flow))
      return 0;
    if (!model.flows[flow].open) begin
      if (dead_pool.size() == 0 || !rng.chance(drop_percent))
        return 0;
      flow = dead_pool[rng.below(dead_pool.size())];
    end
    request.flow     = flow;
    request.data     = rng.line();
    request.gap      = rng.chance(60) ? 0 : rng.below(6);
    request.measured = 0;
    return 1;
  endfunction

  function automatic bit flow_quiet(int flow_number);
    hwc_flow flow;
    flow = model.flows[flow_number];
    return flow.lane_refs == 0 && flow.spills == 0 && flow.busy_until < cycle &&
           flow.last_lane_cycle + GUARD_CYCLES < cycle;
  endfunction

  function automatic logic [23:0] random_hash();
    if (hash_pool.size() == 0)
      return 24'(rng.next());
    return hash_pool[rng.below(hash_pool.size())];
  endfunction

  function automatic bit random_command(output command_request_t request);
    int          flow_number;
    hwc_flow     flow;
    int unsigned pick;
    logic [23:0] hash;
    request.measured = 0;
    pick = rng.below(100);

    // Dictionary and odd commands
    if (pick < 6) begin
      request.data = cmd_dict_load(random_hash(), next_dict_base, rng.range(1, 300));
      next_dict_base++;
      return 1;
    end
    if (pick < 9) begin
      request.data = cmd_dict_drop(random_hash());
      return 1;
    end
    if (pick < 11) begin
      request.data = {4'(rng.range(7, 15)), 60'(rng.next())};
      return 1;
    end
    if (pick < 13) begin
      request.data = {CMD_NOP, 60'(rng.next())};
      return 1;
    end

    // Flow commands on a quiet flow
    for (int tries = 0; tries < 4; tries++) begin
      flow_number = pool[rng.below(pool.size())];
      if (flow_quiet(flow_number))
        break;
      if (tries == 3)
        return 0;
    end
    flow = model.flows[flow_number];
    pick = rng.below(100);
    hash = random_hash();
    if (!flow.open) begin
      if (pick < 8)
        request.data = rng.chance(50) ? cmd_close(flow_number) : cmd_attach(flow_number, hash);
      else if (pick < 40 && flow.base != 0)
        request.data = cmd_open(flow_number, flow.base, (flow.end_line - rng.below(40)) & LINE_MASK);
      else
        request.data = cmd_open(flow_number, new_flow_base(), random_end());
    end else if (!flow.attached) begin
      if (pick < 30)
        request.data = cmd_close(flow_number);
      else if (pick < 80)
        request.data = cmd_attach(flow_number, hash);
      else if (pick < 90)
        request.data = cmd_detach(flow_number);
      else
        request.data = cmd_open(flow_number, new_flow_base(), random_end());
    end else begin
      if (pick < 45)
        request.data = cmd_detach(flow_number);
      else if (pick < 80)
        request.data = cmd_close(flow_number);
      else
        request.data = cmd_attach(flow_number, hash);
    end
    return 1;
  endfunction

  function automatic int unsigned random_end();
    int unsigned pick;
    pick = rng.below(100);
    if (pick < 15)
      return 0;
    if (pick < 40)
      return rng.range(1, 200);
    if (pick < 85)
      return rng.range(200, 20000);
    return rng.below(LINE_MOD);
  endfunction

  // ==========================================================================
  // Command encoding
  // ==========================================================================

  function automatic logic [63:0] cmd_open(int flow, int unsigned base, int unsigned end_line);
    return {CMD_OPEN, 12'(flow), 17'(base), 19'(end_line), 12'h000};
  endfunction

  function automatic logic [63:0] cmd_close(int flow);
    return {CMD_CLOSE, 12'(flow), 48'h0};
  endfunction

  function automatic logic [63:0] cmd_dict_load(logic [23:0] hash, int unsigned base, int unsigned length);
    return {CMD_DICT_LOAD, hash, 24'(base), 12'(length - 1)};
  endfunction

  function automatic logic [63:0] cmd_attach(int flow, logic [23:0] hash);
    return {CMD_ATTACH, 12'(flow), hash, 24'h0};
  endfunction

  function automatic logic [63:0] cmd_detach(int flow);
    return {CMD_DETACH, 12'(flow), 48'h0};
  endfunction

  function automatic logic [63:0] cmd_dict_drop(logic [23:0] hash);
    return {CMD_DICT_DROP, hash, 36'h0};
  endfunction

  // Flow windows sit below 2^39 and dictionaries above, so spills never touch a dictionary.
  function automatic int unsigned new_flow_base();
    next_flow_base++;
    return next_flow_base;
  endfunction

  function automatic int unsigned new_dict_base();
    next_dict_base++;
    return next_dict_base;
  endfunction

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic clocks(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic command(logic [63:0] data, bit measured = 0);
    command_request_t request;
    request.data     = data;
    request.measured = measured;
    command_queue.push_back(request);
  endtask

  task automatic read(int lane, int flow, logic [23:0] offset, int gap = 0, bit measured = 0,
                      int timing = TIMING_NONE);
    read_request_t request;
    request.flow     = flow;
    request.offset   = offset;
    request.gap      = gap;
    request.measured = measured;
    request.timing   = timing;
    read_queue[lane].push_back(request);
  endtask

  task automatic read_line(int lane, int flow, int unsigned line, int gap = 0);
    read(lane, flow, own_offset(line & LINE_MASK), gap);
  endtask

  task automatic append(int lane, int flow, line_t data, int gap = 0, bit measured = 0);
    append_request_t request;
    request.flow     = flow;
    request.data     = data;
    request.gap      = gap;
    request.measured = measured;
    append_queue[lane].push_back(request);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (read_queue[lane].size() != 0 || append_queue[lane].size() != 0 ||
          outstanding[lane].size() != 0 || lane_rd_valid[lane] || lane_ap_valid[lane] ||
          read_gap[lane] != 0 || append_gap[lane] != 0)
        return 0;
    return command_queue.size() == 0 && !cmd_valid && refetch_depth == 0;
  endfunction

  task automatic wait_commands();
    while (command_queue.size() != 0 || cmd_valid)
      @(posedge clk);
    clocks(2);
  endtask

  task automatic wait_lanes();
    while (!lanes_idle())
      @(posedge clk);
  endtask

  // Quiet: no request queued or in flight, every append spilled and answered.
  task automatic wait_quiet(int settle = 300);
    longint start;
    traffic_on = 0;
    start = cycle;
    forever begin
      while (!(lanes_idle() && model.spills_pending == 0 && mem.idle())) begin
        @(posedge clk);
        if (cycle - start == 40000)
          bench_fail($sformatf("no quiet point after 40000 cycles: lanes idle %0d, %0d appends not spilled, %s",
                               lanes_idle(), model.spills_pending, mem.state()));
      end
      clocks(settle);
      if (lanes_idle() && model.spills_pending == 0 && mem.idle())
        break;
    end
    model.settle_appends();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    ahb.access(0, addr, '0, 3'd2, data, error, abandoned);
    if (error || abandoned)
      bench_fail($sformatf("register read %h: error %0d abandoned %0d", addr, error, abandoned));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit abandoned;
    ahb.access(1, addr, data, 3'd2, ignored, error, abandoned);
    if (error || abandoned)
      bench_fail($sformatf("register write %h: error %0d abandoned %0d", addr, error, abandoned));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  task automatic reg_error(bit write, logic [7:0] addr, logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit error;
    bit abandoned;
    ahb.access(write, addr, 32'hFFFF_FFFF, size, data, error, abandoned);
    if (!error)
      bench_fail($sformatf("%s of register %h size %0d got OKAY, expected ERROR",
                           write ? "write" : "read", addr, size));
  endtask

  task automatic table_read(bit dedupe, int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TBL_INDEX, {15'h0, dedupe, 4'h0, 12'(index)});
    reg_write(REG_TBL_CTRL, 32'h1);
    reg_read(REG_TBL_DATA_LO, low);
    reg_read(REG_TBL_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic table_write(bit dedupe, int index, logic [63:0] word);
    reg_write(REG_TBL_INDEX, {15'h0, dedupe, 4'h0, 12'(index)});
    reg_write(REG_TBL_DATA_LO, word[31:0]);
    reg_write(REG_TBL_DATA_HI, word[63:32]);
    reg_write(REG_TBL_CTRL, 32'h2);
    if (dedupe)
      model.write_dedupe(index, word);
    else
      model.write_context(index, word);
  endtask

  task automatic check_context(int flow);
    logic [63:0] word;
    string       message;
    table_read(0, flow, word);
    message = model.check_context(flow, word);
    if (message != "")
      bench_fail(message);
  endtask

  task automatic check_dedupe(int index);
    logic [63:0] word;
    string       message;
    table_read(1, index, word);
    message = model.check_dedupe(index, word);
    if (message != "")
      bench_fail(message);
  endtask

  // Counters at a quiet point, compared and then cleared by a write.
  task automatic clear_counters();
    for (logic [7:0] addr = REG_HITS; addr <= REG_AXI_ERRORS; addr += 4)
      reg_write(addr, 32'h0);
    axi_errors_base = mem.read_errors + mem.write_errors;
    spills_base     = mem.writes;
    model.clear_counters();
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] refetches;
    logic [31:0] spills;
    if (counters_loose) begin
      check_counters_bound();
      return;
    end
    reg_expect(REG_COMMANDS, model.commands);
    reg_expect(REG_CMD_ERRORS, model.cmd_errors);
    reg_expect(REG_AXI_ERRORS, mem.read_errors + mem.write_errors - axi_errors_base);
    reg_read(REG_SPILLS, spills);
    if (spills != mem.writes - spills_base)
      bench_fail($sformatf("SPILLS %0d, AXI4 writes seen %0d", spills, mem.writes - spills_base));
    reg_read(REG_HITS, hits);
    reg_read(REG_REFETCHES, refetches);
    if (hits + refetches < model.data_responses || hits + refetches > model.responses)
      bench_fail($sformatf("HITS %0d + REFETCHES %0d outside %0d data and %0d total responses",
                           hits, refetches, model.data_responses, model.responses));
    clear_counters();
  endtask

  task automatic check_bound(logic [7:0] addr, int unsigned limit);
    logic [31:0] data;
    reg_read(addr, data);
    if (data > limit)
      bench_fail($sformatf("register %h reads %0d after a clear in mid-traffic, above %0d", addr, data,
                           limit));
  endtask

  task automatic check_counters_bound();
    logic [31:0] hits;
    logic [31:0] refetches;
    check_bound(REG_COMMANDS, model.commands);
    check_bound(REG_CMD_ERRORS, model.cmd_errors);
    check_bound(REG_AXI_ERRORS, mem.read_errors + mem.write_errors - axi_errors_base);
    check_bound(REG_SPILLS, mem.writes - spills_base);
    reg_read(REG_HITS, hits);
    reg_read(REG_REFETCHES, refetches);
    if (hits + refetches > model.responses)
      bench_fail($sformatf("HITS %0d + REFETCHES %0d above %0d responses", hits, refetches,
                           model.responses));
    counters_loose = 0;
    clear_counters();
  endtask

  // Clears in mid-traffic: an event in the cycle of the clearing write must be kept.
  task automatic clear_in_traffic();
    for (logic [7:0] addr = REG_HITS; addr <= REG_AXI_ERRORS; addr += 4)
      reg_write(addr, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    counters_loose = 1;
    irq_loose      = 1;
  endtask

  // Interrupt status and line at a quiet point.
  task automatic check_irq();
    logic [31:0] status;
    logic [31:0] ctrl;
    bit          axi_bit;
    bit          expected;
    axi_bit = mem.read_errors + mem.write_errors != irq_axi_base;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_CTRL, ctrl);
    if (irq_loose) begin
      axi_bit = status[0];
      model.irq_cmd_uncertain = 1;
    end
    if (status[0] != axi_bit)
      bench_fail($sformatf("IRQ_STATUS.AXI %0d, expected %0d", status[0], axi_bit));
    if (!model.irq_cmd_uncertain && status[1] != model.irq_cmd)
      bench_fail($sformatf("IRQ_STATUS.CMD %0d, expected %0d", status[1], model.irq_cmd));
    if (status[31:2] != 0)
      bench_fail($sformatf("IRQ_STATUS reserved bits %h", status));
    expected = (status[0] && ctrl[16]) || (status[1] && ctrl[17]);
    repeat (6)
      @(posedge hclk);
    if (ahb_irq != expected)
      bench_fail($sformatf("ahb_irq %0d with IRQ_STATUS %h and CTRL %h", ahb_irq, status, ctrl));
    if (irq_loose) begin
      irq_loose = 0;
      clear_irq();
    end
  endtask

  // The captured address may be the first error since reset, or the first since
  // IRQ_STATUS.AXI was last cleared.
  task automatic check_axi_error_addr();
    logic [31:0]         low;
    logic [31:0]         high;
    logic [AXI_ADDR_W:0] seen;
    reg_read(REG_AXI_ADDR_LO, low);
    reg_read(REG_AXI_ADDR_HI, high);
    seen = {high[31], high[7:0], low};
    if (high[30:8] != 0)
      bench_fail($sformatf("AXI_ERR_ADDR_HI reserved bits %h", high));
    if (mem.error_log.size() == 0) begin
      if (seen != 0)
        bench_fail($sformatf("AXI_ERR_ADDR %h with no AXI4 error", seen));
    end else if (seen != mem.error_log[0] &&
                 !(irq_axi_base < mem.error_log.size() && seen == mem.error_log[irq_axi_base])) begin
      bench_fail($sformatf("AXI_ERR_ADDR %h, first error %h", seen, mem.error_log[0]));
    end
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h3);
    irq_axi_base            = mem.read_errors + mem.write_errors;
    model.irq_cmd           = 0;
    model.irq_cmd_uncertain = 0;
  endtask

  // Captured command error at a quiet point, then cleared.
  task automatic check_err_code();
    logic [31:0] code;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_ERR_CODE, code);
    if (code[31] != model.err_valid)
      bench_fail($sformatf("ERR_CODE.VALID %0d, expected %0d for command %h", code[31],
                           model.err_valid, model.err_cmd));
    if (model.err_valid) begin
      if (code[30:4] != 0 || !model.err_codes[code[3:0]])
        bench_fail($sformatf("ERR_CODE %h, expected one of mask %b", code, model.err_codes));
      reg_read(REG_ERR_CMD_LO, low);
      reg_read(REG_ERR_CMD_HI, high);
      if ({high, low} != model.err_cmd)
        bench_fail($sformatf("ERR_CMD %h, expected %h", {high, low}, model.err_cmd));
    end
    reg_write(REG_ERR_CODE, 32'h0);
    reg_expect(REG_ERR_CODE, 32'h0, 32'h8000_0000);
    model.err_valid = 0;
  endtask

  task automatic check_tables();
    foreach (pool[i])
      check_context(pool[i]);
    foreach (hash_pool[i])
      check_dedupe(hash_pool[i][9:0]);
  endtask

  task automatic final_checks();
    wait_quiet();
    check_counters();
    check_err_code();
    check_irq();
    check_axi_error_addr();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 0;
    clocks(cycles);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1;
  endtask

  // Both resets held well past 20 cycles of each clock, so that any start state is flushed.
  task automatic power_on_reset();
    rst_n   = 0;
    hresetn = 0;
    #(60ns);
    checks_on = 1;
    #(20ns);
    hresetn = 1;
    #(3.1ns);
    rst_n = 1;
    wait_walk();
  endtask

  task automatic wait_walk();
    while (!(rst_n && !in_reset && cycle - release_cycle > 300))
      @(posedge clk);
  endtask

  // ==========================================================================
  // Flow set-up
  // ==========================================================================

  // First of count flows in a row, at or above first, none of them open. The directed
  // tests number their flows from fixed bases, and a block sized by NUM_SLOTS can reach
  // flows that an earlier step left open once there are more than 16 slots.
  function automatic int free_flows(int first, int count);
    int flow;
    int span;
    flow = first;
    span = 0;
    while (span < count && flow + span < NUM_FLOWS) begin
      if (model.flows[flow + span].open) begin
        flow = flow + span + 1;
        span = 0;
      end else begin
        span++;
      end
    end
    if (span < count)
      bench_fail($sformatf("no %0d closed flows in a row from flow %0d", count, first));
    return flow;
  endfunction

  task automatic open_pool(int count, int first);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(first + i);
      command(cmd_open(first + i, new_flow_base(), random_end()));
    end
    wait_commands();
  endtask

  task automatic load_hashes(int count);
    logic [23:0] hash;
    hash_pool.delete();
    for (int i = 0; i < count; i++) begin
      hash = {10'(rng.next()), 14'(i * 97 + 5)};
      hash_pool.push_back(hash);
      command(cmd_dict_load(hash, new_dict_base(), rng.range(8, 600)));
    end
    wait_commands();
  endtask

  task automatic attach_some(int percent);
    foreach (pool[i])
      if (rng.chance(percent))
        command(cmd_attach(pool[i], hash_pool[rng.below(hash_pool.size())]));
    wait_commands();
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    clocks(cycles);
    traffic_on = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: hit reads, dictionary reads, commands, appends, mixed traffic
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int          flows[NUM_LANES];
    logic [23:0] hashes[4];
    int unsigned end_line;
    int unsigned line;
    int          reads_per_lane;
    int          command_flows;
    logic [31:0] hits;
    logic [31:0] value;
    real         reads_rate;
    real         commands_rate;
    real         one_dict_rate;
    real         appends_rate;
    int          latency_max;

    cycle_limit = 80000;
    end_line       = 4096;
    reads_per_lane = 1500;
    command_flows  = 256;

    // Memory at full rate, so that the figures measure the block
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    model.mem_config.ar_ready_percent = 100;
    model.mem_config.r_gap_percent    = 0;

    // Flows, one per lane, and four dictionaries on four dedupe macros
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flows[lane] = 16 + lane;
      command(cmd_open(flows[lane], new_flow_base(), end_line));
    end
    for (int i = 0; i < 4; i++) begin
      hashes[i] = {14'(100 + i), 10'(64 + i)};
      command(cmd_dict_load(hashes[i], new_dict_base(), i == 0 ? 1024 : 256));
    end
    for (int lane = 0; lane < NUM_LANES; lane++)
      command(cmd_attach(flows[lane], hashes[lane / 4]));
    wait_commands();

    // Warm every tail and the dictionary tails
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int k = 0; k < TAIL; k++)
        read_line(lane, flows[lane], end_line - 1 - k);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int k = 0; k < 16; k++)
        read(lane, flows[lane], dict_offset((lane < 4 ? 1024 : 256) - 1 - k * 4));
    wait_quiet(100);
    reg_expect(REG_FILLS, NUM_LANES + (SHARING ? 2 : 0));
    reg_expect(REG_EVICTIONS, 0);
    reg_read(REG_MISSES, value);
    if (value < NUM_LANES)
      bench_fail($sformatf("MISSES %0d after %0d cold flows", value, NUM_LANES));
    check_counters();

    // Read-only phase: each lane walks its own tail with the banks staggered
    start_measure();
    for (int k = 0; k < reads_per_lane; k++)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        line = end_line - TAIL + ((k / NUM_BANKS) % SLOT_ROWS) * NUM_BANKS + (lane + k) % NUM_BANKS;
        read(lane, flows[lane], own_offset(line), 0, 1);
      end
    wait_lanes();
    reads_rate  = rate(reads_measured, reads_first, reads_last);
    latency_max = hit_latency_max;
    reg_read(REG_HITS, hits);
    if (hits != NUM_LANES * reads_per_lane)
      bench_fail($sformatf("HITS %0d after %0d hit reads", hits, NUM_LANES * reads_per_lane));
    reg_expect(REG_MISSES, 0);
    reg_expect(REG_REFETCHES, 0);
    reg_expect(REG_FILLS, 0);
    reg_expect(REG_EVICTIONS, 0);
    check_counters();

    // Dictionary reads
    for (int k = 0; k < 200; k++)
      for (int lane = 0; lane < NUM_LANES; lane++)
        read(lane, flows[lane], dict_offset((lane < 4 ? 1024 : 256) - 1 - (k * 7 + lane) % TAIL));
    wait_lanes();

    // Command phase spread over context and dedupe macros
    start_measure();
    for (int i = 0; i < command_flows; i++)
      command(cmd_open(256 + i, new_flow_base(), i), 1);
    for (int i = 0; i < command_flows; i++)
      command(cmd_attach(256 + i, hashes[i % 4]), 1);
    for (int i = 0; i < command_flows; i++)
      command(cmd_detach(256 + i), 1);
    wait_commands();
    commands_rate = rate(commands_measured, commands_first, commands_last);

    // Attach stream on one dictionary
    start_measure();
    for (int i = 0; i < command_flows; i++)
      command(cmd_attach(256 + i, hashes[0]), 1);
    wait_commands();
    one_dict_rate = rate(commands_measured, commands_first, commands_last);
    for (int i = 0; i < command_flows; i++)
      command(cmd_close(256 + i));
    wait_commands();
    for (int i = 0; i < 4; i++)
      check_dedupe(hashes[i][9:0]);

    // Append phase, one flow per lane
    start_measure();
    for (int k = 0; k < 200; k++)
      for (int lane = 0; lane < NUM_LANES; lane++)
        append(lane, flows[lane], rng.line(), 0, 1);
    wait_lanes();
    appends_rate = rate(appends_measured, appends_first, appends_last);
    clocks(600);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int k = 0; k < TAIL; k++)
        read_line(lane, flows[lane], model.flows[flows[lane]].end_line - 1 - k);
    wait_lanes();

    // Mixed traffic
    pool.delete();
    for (int lane = 0; lane < NUM_LANES; lane++)
      pool.push_back(flows[lane]);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pool.push_back(600 + i);
      command(cmd_open(600 + i, new_flow_base(), random_end()));
    end
    for (int i = 0; i < 4; i++)
      hash_pool.push_back(hashes[i]);
    for (int i = 0; i < 16; i++)
      dead_pool.push_back(4080 + i);
    wait_commands();
    read_percent    = 70;
    append_percent  = 20;
    command_percent = 4;
    dict_percent    = 15;
    run_traffic(3000);
    final_checks();
    check_tables();

    // Rates that the specification states
    if (reads_rate < real'(NUM_LANES))
      bench_fail($sformatf("%0.3f hit reads a cycle on eight distinct banks, expected %0d", reads_rate,
                           NUM_LANES));
    if (latency_max != HIT_LATENCY)
      bench_fail($sformatf("hit latency up to %0d cycles, expected %0d", latency_max, HIT_LATENCY));
    if (commands_rate < 1.0)
      bench_fail($sformatf("%0.3f commands a cycle over distinct macros, expected 1", commands_rate));
    if (one_dict_rate < 1.0)
      bench_fail($sformatf("%0.3f attaches a cycle to one dictionary, expected 1", one_dict_rate));

    $display("FIGURE reads_per_cycle %0.3f", reads_rate);
    $display("FIGURE commands_per_cycle %0.3f", commands_rate);
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE append_lines_per_cycle %0.3f", appends_rate);
    $display("FIGURE commands_per_cycle_one_dict %0.3f", one_dict_rate);
  endtask

  // --------------------------------------------------------------------------
  // Random mixed traffic
  // --------------------------------------------------------------------------

  // Window reads of flows that are never opened, run beside the traffic.
  task automatic window_reads(int count);
    logic [63:0] word;
    for (int i = 0; i < count; i++) begin
      table_read(i % 2, dead_pool[i % dead_pool.size()], word);
      if (word[63])
        bench_fail($sformatf("never-used %s %0d reads %h", i % 2 ? "dedupe entry" : "context",
                             dead_pool[i % dead_pool.size()], word));
    end
  endtask

  task automatic test_random();
    cycle_limit = 90000;
    if (seed % 2 == 0) begin
      model.mem_config.set_speed(2, 60, 2, 80);
      model.mem_config.aw_waits_for_w  = 1;
      model.mem_config.aw_ready_percent = 60;
      model.mem_config.r_gap_percent    = 25;
    end
    for (int i = 0; i < 32; i++)
      dead_pool.push_back(4000 + i);
    load_hashes(6);
    open_pool(NUM_SLOTS + NUM_SLOTS / 2, 40);
    attach_some(40);

    // Balanced traffic with table window reads beside it
    if (seed % 2 == 1)
      reg_write(REG_CTRL, 32'h0000_0F01);
    read_percent    = 60;
    append_percent  = 15;
    command_percent = 8;
    dict_percent    = 12;
    drop_percent    = 20;
    fork
      run_traffic(6000);
      window_reads(24);
      begin
        clocks(3000);
        clear_in_traffic();
      end
    join
    final_checks();
    check_tables();

    // Append-heavy traffic with a short write age
    reg_write(REG_CTRL, 32'h0000_0201);
    read_percent    = 45;
    append_percent  = 50;
    command_percent = 4;
    run_traffic(4000);
    final_checks();
    check_tables();

    // Command-heavy traffic
    reg_write(REG_CTRL, CTRL_RESET);
    read_percent    = 70;
    append_percent  = 10;
    command_percent = 30;
    dict_percent    = 25;
    run_traffic(3000);
    final_checks();
    check_tables();
  endtask

  // --------------------------------------------------------------------------
  // Miss storm: more flows than slots, slow DRAM
  // --------------------------------------------------------------------------

  // Victims in least-recently-used order: with every slot taken in turn, each new flow must
  // take the slot of the flow used longest ago, so every slot is a victim once.
  task automatic check_victim_order();
    logic [63:0] word;
    int          first;
    first = 3000;
    for (int i = 0; i < 2 * NUM_SLOTS; i++)
      command(cmd_open(first + i, new_flow_base(), 16));
    wait_commands();
    clocks(GUARD_CYCLES);
    reg_write(REG_FILLS, 32'h0);
    for (int i = 0; i < 2 * NUM_SLOTS; i++) begin
      read_line(i % NUM_LANES, first + i, 15);
      wait_quiet(20);
      if (i >= NUM_SLOTS) begin
        table_read(0, first + i - NUM_SLOTS, word);
        if (word[CTX_SVALID])
          bench_fail($sformatf("flow %0d, used longest ago, kept its slot when flow %0d missed",
                               first + i - NUM_SLOTS, first + i));
        table_read(0, first + i - NUM_SLOTS + 1, word);
        if (!word[CTX_SVALID])
          bench_fail($sformatf("flow %0d lost its slot out of turn when flow %0d missed",
                               first + i - NUM_SLOTS + 1, first + i));
      end
    end

    // Every slot was taken twice, and every fill must complete, whatever the allocation
    // number it carries
    reg_expect(REG_FILLS, 2 * NUM_SLOTS);
  endtask

  // Misses of different flows a few cycles apart while slots are invalid. The second miss
  // must not take the invalid slot whose entry the first is still writing, so every flow
  // ends up with a slot of its own.
  task automatic check_free_slots();
    logic [63:0] word;
    int          first;
    int          flow;
    int          slot;
    bit          taken[NUM_SLOTS];
    first = 3100;
    for (int i = 0; i < 32; i++)
      command(cmd_open(first + i, new_flow_base(), i % 2 ? 0 : 40));
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 4; k++) begin
        flow = first + round * 4 + k;
        if (model.flows[flow].end_line == 0)
          append(k, flow, rng.line());
        else
          read_line(k, flow, 39 - k);
        clocks(round % 4);
      end
      wait_lanes();
      clocks(GUARD_CYCLES);
      foreach (taken[s])
        taken[s] = 0;
      for (int k = 0; k < 4; k++) begin
        flow = first + round * 4 + k;
        table_read(0, flow, word);
        slot = int'(word[CTX_SLOT_LSB +: SLOT_W]);
        if (!word[CTX_SVALID])
          bench_fail($sformatf("flow %0d holds no slot after its miss", flow));
        else if (taken[slot])
          bench_fail($sformatf("flow %0d took slot %0d, already taken in the same round", flow, slot));
        else
          taken[slot] = 1;
      end
      for (int k = 0; k < 4; k++) begin
        flow = first + round * 4 + k;
        read_line(k, flow, model.flows[flow].end_line - 1);
        read_line(k + 4, flow, model.flows[flow].end_line - 2);
      end
      wait_lanes();

      // Closed slots are released, so the next round meets invalid slots again
      for (int k = 0; k < 4; k++)
        command(cmd_close(first + round * 4 + k));
      wait_quiet(50);
    end
  endtask

  // A read compared in L0 in the cycle its slot is chosen as a victim. The cold flow's
  // first line falls in the bank and row of the read line, written by its append or fill.
  // The cold request leads by 2 to 10 cycles, so one of them meets the victim's cycle.
  task automatic check_victim_race();
    int first;
    int cold;
    for (int round = 4; round < 22; round++) begin
      first = 3200 + round * (NUM_SLOTS + 1);
      cold  = first + NUM_SLOTS;
      for (int i = 0; i < NUM_SLOTS; i++)
        command(cmd_open(first + i, new_flow_base(), 16));
      command(cmd_open(cold, new_flow_base(), round % 2 ? 16 : 0));
      wait_commands();
      clocks(GUARD_CYCLES);

      // Sixteen flows take every slot in turn, the first used longest ago
      for (int i = 0; i < NUM_SLOTS; i++) begin
        read_line(i % NUM_LANES, first + i, 15);
        wait_lanes();
      end
      wait_quiet(20);

      if (model.flows[cold].end_line == 0)
        append(2, cold, rng.line());
      else
        read_line(2, cold, 15);
      clocks(round / 2);
      read_line(0, first, 0);
      read_line(1, first, 8);
      wait_lanes();
      clocks(GUARD_CYCLES);
      read_line(3, cold, model.flows[cold].end_line - 1);
      read_line(4, first, 0);
      wait_lanes();
    end
    wait_quiet(50);
  endtask

  task automatic test_miss_storm();
    int flow;
    int other;
    cycle_limit = 150000;
    check_free_slots();
    check_victim_order();
    check_victim_race();
    model.error_window = 4096;
    model.mem_config.set_speed(150, 300, 10, 40);
    for (int i = 0; i < 16; i++)
      dead_pool.push_back(4000 + i);
    load_hashes(4);
    pool.delete();
    for (int i = 0; i < 3 * NUM_SLOTS; i++) begin
      pool.push_back(100 + i);
      command(cmd_open(100 + i, new_flow_base(), rng.range(TAIL, 30000)));
    end
    wait_commands();
    attach_some(30);

    // One lane, back to back, every read a cold flow
    foreach (pool[i])
      read_line(0, pool[i], model.flows[pool[i]].end_line - 1 - rng.below(TAIL));
    wait_lanes();

    // Appends of cold flows leave every slot waiting for a short fill, so the last append
    // finds no victim and asks again until a fill is done
    wait_quiet(20);
    model.mem_config.fill_delay = 600;
    for (int i = 0; i <= NUM_SLOTS; i++)
      command(cmd_open(1700 + i, new_flow_base(), i == NUM_SLOTS ? 30 : 8));
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int i = 0; i <= NUM_SLOTS; i++)
      append(i % NUM_LANES, 1700 + i, rng.line());
    wait_quiet(20);
    model.mem_config.fill_delay = 0;

    // Several lanes missing on the same flows in the same and nearby cycles
    for (int round = 0; round < 24; round++) begin
      flow  = pool[rng.below(pool.size())];
      other = pool[rng.below(pool.size())];
      for (int lane = 0; lane < NUM_LANES; lane++)
        read_line(lane, lane < 4 ? flow : other,
                  model.flows[lane < 4 ? flow : other].end_line - 1 - rng.below(TAIL),
                  round % 3 == 0 ? lane : 0);
    end
    wait_lanes();

    // More dictionaries in use than the shared dictionary slots may hold
    for (int i = 0; i < MAX_DICT_SLOTS + 4; i++) begin
      logic [23:0] hash;
      hash = {14'(3000 + i), 10'(600 + i)};
      command(cmd_dict_load(hash, new_dict_base(), rng.range(TAIL, 2 * TAIL)));
      command(cmd_open(1500 + i, new_flow_base(), 100));
      command(cmd_attach(1500 + i, hash));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < MAX_DICT_SLOTS + 4; i++)
        read(i % NUM_LANES, 1500 + i, dict_offset(model.dicts[(600 + i) % 1024].length - 1 - rng.below(TAIL)));
    wait_lanes();

    // Random traffic over every flow, appends included
    read_percent    = 50;
    append_percent  = 20;
    command_percent = 2;
    dict_percent    = 10;
    drop_percent    = 10;
    run_traffic(5000);
    final_checks();
    check_tables();
  endtask

  // --------------------------------------------------------------------------
  // Appends meeting reads, fills and evictions
  // --------------------------------------------------------------------------

  task automatic warm_flow(int flow, int unsigned end_line);
    command(cmd_open(flow, new_flow_base(), end_line));
    wait_commands();
    for (int k = 0; k < TAIL; k++)
      read_line(k % NUM_LANES, flow, end_line - 1 - k);
    wait_lanes();
    clocks(50);
  endtask

  // Hit stream of dictionary reads on lane 7 whose line has the bank and row group of the
  // row that an append of the same flow replaces. Only a flow's own reads hold a write
  // back, so the append must still be written within CTRL.WRITE_AGE + 16 cycles.
  task automatic check_dictionary_stream();
    int          flow;
    logic [23:0] hash;
    flow = 748;
    hash = {14'(411), 10'h1F7};
    command(cmd_dict_load(hash, new_dict_base(), 2 * TAIL));
    command(cmd_open(flow, new_flow_base(), 64));
    command(cmd_attach(flow, hash));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 63);
    wait_lanes();
    read(0, flow, dict_offset(2 * TAIL - 1));
    wait_quiet(100);

    reg_write(REG_CTRL, 32'h0000_0F01);
    model.error_window = WRITE_AGE_MAX + 16 + 16;
    for (int k = 0; k < (SHARING ? 200 : 4); k++)
      read(7, flow, dict_offset(TAIL + 64));
    clocks(10);
    append(1, flow, rng.line());
    for (int k = 0; k < 50; k++)
      read_line(0, flow, 64, 2);
    wait_lanes();
    model.error_window = 512;
    reg_write(REG_CTRL, CTRL_RESET);
    command(cmd_close(flow));
    wait_quiet(50);
  endtask

  // On each lane in turn, a dictionary read waits in L1 behind a refetch of its own flow.
  // Its line has the bank and row group of the row that the flow's next append replaces.
  // The append must still be written within CTRL.WRITE_AGE + 16 cycles, long before the
  // refetch returns, and the appended line is read from its acceptance on.
  task automatic check_dictionary_behind_slow();
    int          flow;
    logic [23:0] hash;
    int unsigned line;
    flow = 752;
    hash = {14'(412), 10'h1F6};
    command(cmd_dict_load(hash, new_dict_base(), 2 * TAIL));
    wait_commands();
    warm_flow(flow, 4096);
    command(cmd_attach(flow, hash));
    wait_commands();
    clocks(GUARD_CYCLES);
    read(0, flow, dict_offset(2 * TAIL - 1));
    wait_lanes();
    read_line(0, flow, 4095);
    wait_quiet(100);

    reg_write(REG_CTRL, 32'h0000_0F01);
    model.error_window = WRITE_AGE_MAX + 16 + 16;
    model.mem_config.set_speed(300, 360, 6, 24);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      line = model.flows[flow].end_line;
      read_line(lane, flow, line - TAIL - 8);
      read(lane, flow, dict_offset((line + TAIL) % (2 * TAIL)));
      clocks(20);
      append((lane + 1) % NUM_LANES, flow, rng.line());
      for (int k = 0; k < 60; k++)
        read_line((lane + 2 + k % 2) % NUM_LANES, flow, line, 2);
      wait_lanes();
    end
    model.mem_config.set_speed(8, 30, 6, 24);
    model.error_window = 512;
    reg_write(REG_CTRL, CTRL_RESET);
    command(cmd_close(flow));
    wait_quiet(50);
  endtask

  // Every slot holds a warm flow whose end lies 8 lines below a multiple of the tail, so
  // the end's low bits are high and the lines behind it compare below them. Each flow
  // appends one line to every bank while all lanes keep that bank busy, each lane reading
  // the appended line and older lines of its bank in turn. The appended line must read as
  // pending or new, never as the row's older line. Older lines must hit, never read as
  // pending or miss, and the write must be done within CTRL.WRITE_AGE + 16 cycles.
  task automatic check_pending_lines();
    int          flows[NUM_SLOTS];
    int          first;
    int unsigned end_line;
    int unsigned line;
    end_line = 2048 + TAIL - NUM_BANKS;
    first = free_flows(430, NUM_SLOTS);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      flows[i] = first + i;
      command(cmd_open(flows[i], new_flow_base(), end_line));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    foreach (flows[i])
      read_line(i % NUM_LANES, flows[i], end_line - 1);
    wait_quiet(100);
    reg_write(REG_CTRL, 32'h0000_0F01);
    clear_counters();

    model.error_window = WRITE_AGE_MAX + 16 + 16;
    foreach (flows[i])
      for (int k = 0; k < NUM_BANKS; k++) begin
        line = model.flows[flows[i]].end_line;
        for (int n = 0; n < 10; n++)
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            read_line(lane, flows[i], line);
            read_line(lane, flows[i], line - NUM_BANKS * (1 + (lane + n + k) % (SLOT_ROWS - 1)));
          end
        clocks(8);
        append((i + k) % NUM_LANES, flows[i], rng.line());
        wait_lanes();
      end
    model.error_window = 512;
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet(50);
    reg_expect(REG_MISSES, 0);
    reg_expect(REG_REFETCHES, 0);
    reg_expect(REG_EVICTIONS, 0);
    check_counters();
  endtask

  // A cold flow of one group is filled while lane 0 keeps bank 7 busy with hits, so the
  // fill's last line waits there for its write age. From the end of the fill's burst on
  // the R channel, the other lanes start reading that line a few cycles apart. Until the
  // line is written the fill is not done, and a read must not hit. Each round adds one
  // entry to the bank's queue, so the line waits in every entry in turn.
  task automatic check_fill_in_busy_bank();
    int          hot;
    int          first;
    int          cold;
    int unsigned bursts;
    longint      start;
    hot = free_flows(450, 1);
    warm_flow(hot, 4096);
    first = free_flows(460, 8);
    reg_write(REG_CTRL, 32'h0000_0F01);
    model.mem_config.set_speed(4, 8, 6, 24);
    model.mem_config.fill_delay = 60;
    for (int round = 0; round < 8; round++) begin
      cold = first + round;
      command(cmd_open(cold, new_flow_base(), NUM_BANKS));
      wait_commands();
      clocks(GUARD_CYCLES);
      for (int k = 0; k < 160; k++)
        read_line(0, hot, 4095 - NUM_BANKS * (k % (SLOT_ROWS - 1)));
      clocks(4);
      bursts = fill_bursts;
      read_line(1, cold, NUM_BANKS - 1);
      start = cycle;
      while (fill_bursts == bursts && cycle - start < 1000)
        @(posedge clk);
      if (fill_bursts == bursts)
        bench_fail($sformatf("no fill burst of flow %0d within 1000 cycles of its miss", cold));
      clocks(round % 2);
      for (int lane = 2; lane < NUM_LANES; lane++) begin
        clocks(2);
        for (int k = 0; k < 4; k++)
          read_line(lane, cold, NUM_BANKS - 1);
      end
      wait_lanes();
    end
    model.mem_config.fill_delay = 0;
    model.mem_config.set_speed(8, 30, 6, 24);
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet(50);
  endtask

  task automatic test_append_read();
    int          oldest;
    int          first;
    int          flow;
    int unsigned end_line;
    int unsigned bank;
    int unsigned line;
    int unsigned fill_ends[6];
    logic [31:0] evictions;
    cycle_limit = 160000;

    // Every slot warm, then each lane hits every slot on a bank of its own
    pool.delete();
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pool.push_back(100 + i);
      command(cmd_open(100 + i, new_flow_base(), 2048));
    end
    wait_commands();
    foreach (pool[i])
      for (int k = 0; k < TAIL; k++)
        read_line(k % NUM_LANES, pool[i], 2047 - k);
    wait_quiet(100);
    reg_expect(REG_EVICTIONS, 0);
    check_counters();
    foreach (timing_last[lane])
      timing_last[lane] = -1;
    for (int j = 0; j < 2 * NUM_SLOTS; j++)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        line = 2048 - TAIL + NUM_BANKS * ((j / NUM_BANKS + lane) % SLOT_ROWS) + (lane + j) % NUM_BANKS;
        read(lane, pool[(lane + j) % NUM_SLOTS], own_offset(line), 0, 0, TIMING_EXACT);
      end
    wait_lanes();
    reg_expect(REG_HITS, NUM_LANES * 2 * NUM_SLOTS);
    reg_expect(REG_MISSES, 0);
    reg_expect(REG_REFETCHES, 0);
    check_counters();

    // Every lane on one bank: rotating priority serves each lane once in a turn
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (timing_last[lane])
        timing_last[lane] = -1;
      for (int k = 0; k < 24; k++)
        for (int lane = 0; lane < NUM_LANES; lane++)
          read(lane, pool[(k + b) % 2],
               own_offset(2048 - TAIL + NUM_BANKS * ((k + lane) % SLOT_ROWS) + b), 0, 0, TIMING_FAIR);
      wait_lanes();
    end

    // Fills and evictions while one bank at a time is kept busy by hits. Fill lines wait
    // for room in the busy bank's write queue, and every fill must still complete.
    reg_write(REG_CTRL, 32'h0000_0F01);
    reg_write(REG_FILLS, 32'h0);
    reg_write(REG_EVICTIONS, 32'h0);
    model.mem_config.fill_delay = 40;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < 120; k++)
        for (int lane = 0; lane < 4; lane++)
          read(lane, pool[b % 2], own_offset(2048 - TAIL + NUM_BANKS * ((k + lane) % SLOT_ROWS) + b));
      for (int i = 0; i < NUM_SLOTS / 2; i++) begin
        int cold;
        cold = 300 + b * NUM_SLOTS + i;
        command(cmd_open(cold, new_flow_base(), rng.range(200, 3000)));
      end
      wait_commands();
      clocks(GUARD_CYCLES);
      for (int i = 0; i < NUM_SLOTS / 2; i++) begin
        int cold;
        cold = 300 + b * NUM_SLOTS + i;
        for (int k = 0; k < 6; k++)
          read_line(4 + (i + k) % 4, cold,
                    model.flows[cold].end_line - 1 - 8 * k - (model.flows[cold].end_line - 1 - b) % 8);
      end
      wait_lanes();
    end
    model.mem_config.fill_delay = 0;
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet(50);
    reg_read(REG_EVICTIONS, evictions);
    reg_expect(REG_FILLS, evictions);

    // Oldest tail line read while appends open new groups in its rows
    flow = 200;
    end_line = 4096;
    warm_flow(flow, end_line);
    oldest = end_line - TAIL;
    for (int k = 0; k < 48; k++) begin
      read_line(0, flow, oldest);
      for (int lane = 1; lane < NUM_LANES; lane++)
        read_line(lane, flow, oldest + lane + 8 * (k % 3));
    end
    for (int k = 0; k < 24; k++)
      append(k % NUM_LANES, flow, rng.line(), 1);
    wait_lanes();
    for (int k = 0; k < TAIL + 24; k++)
      read_line(k % NUM_LANES, flow, oldest + k);
    wait_lanes();

    // Appends while the fill of the same flow is in flight
    model.mem_config.set_speed(300, 400, 10, 30);
    flow = 201;
    end_line = 1003;
    command(cmd_open(flow, new_flow_base(), end_line));
    wait_commands();
    read_line(0, flow, end_line - 1);
    clocks(20);
    for (int k = 0; k < 20; k++)
      append(1 + k % 3, flow, rng.line());
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < TAIL + 20; k++)
        read_line(4 + k % 4, flow, end_line - TAIL + k, k == 0 ? 100 : 0);
    end
    wait_quiet(50);
    model.mem_config.set_speed(8, 30, 6, 24);

    // Appends at the fill's own end while the fill is in flight, then every line from the
    // end back past the tail. A fill line must not replace an appended one, and a hit needs
    // a row that the fill or an append wrote. The short windows leave most rows unfilled.
    fill_ends = '{1003, 1016, 1009, 1015, 20, 5};
    model.mem_config.fill_delay = 200;
    model.error_window = 64;
    for (int round = 0; round < 6; round++) begin
      int appended;
      flow     = 260 + round;
      end_line = fill_ends[round];
      appended = 3 + 8 * (round % 3);
      command(cmd_open(flow, new_flow_base(), end_line));
      wait_commands();
      clocks(GUARD_CYCLES);
      read_line(0, flow, end_line - 1);
      clocks(40);
      for (int k = 0; k < appended; k++)
        append(1 + k % 2, flow, rng.line());
      for (int k = 0; k < 24; k++)
        read_line(3 + k % 5, flow, end_line + appended - 1 - 3 * k, 2);
      wait_lanes();
      clocks(400);
      for (int k = 0; k < TAIL + 16; k++)
        read_line(k % NUM_LANES, flow, end_line + appended - 1 - k);
      wait_lanes();
    end
    model.mem_config.fill_delay = 0;
    model.error_window = 512;
    wait_quiet(50);

    // Appends waiting on a busy bank while other flows force evictions
    reg_write(REG_CTRL, 32'h0000_0F01);
    flow = 202;
    end_line = 2048;
    warm_flow(flow, end_line);
    first = free_flows(220, 2 * NUM_SLOTS);
    pool.delete();
    for (int i = 0; i < 2 * NUM_SLOTS; i++) begin
      pool.push_back(first + i);
      command(cmd_open(first + i, new_flow_base(), rng.range(100, 5000)));
    end
    wait_commands();
    bank = end_line % NUM_BANKS;
    for (int k = 0; k < 300; k++)
      for (int lane = 0; lane < 5; lane++)
        read_line(lane, flow, end_line - 8 - NUM_BANKS * ((k + lane) % (SLOT_ROWS - 1)) + bank);
    for (int k = 0; k < 8; k++)
      append(0, flow, rng.line(), 20);
    foreach (pool[i])
      read_line(5 + i % 3, pool[i], model.flows[pool[i]].end_line - 1);
    wait_lanes();
    for (int k = 0; k < TAIL; k++)
      read_line(k % NUM_LANES, flow, model.flows[flow].end_line - 1 - k);
    wait_lanes();

    // One lane hammering the bank of a pending write: the write must win within its age
    flow = 203;
    end_line = 4096;
    warm_flow(flow, end_line);
    model.error_window = 15 + 16 + 16;
    for (int k = 0; k < 400; k++)
      read_line(0, flow, end_line - 8 * (1 + k % (SLOT_ROWS - 1)));
    append(2, flow, rng.line(), 0);
    clocks(50);
    append(3, flow, rng.line(), 0);
    for (int k = 0; k < 100; k++)
      read_line(1, flow, end_line + k % 2, 3);
    wait_lanes();

    // The same line read every cycle from its append on, with its bank kept busy: until
    // the bank write is done the read must see the line as pending, never the row's older
    // line
    for (int round = 0; round < 4; round++) begin
      line = model.flows[flow].end_line;
      for (int k = 0; k < 200; k++)
        read_line(0, flow, line - 8 * (1 + k % (SLOT_ROWS - 1)));
      clocks(20);
      append(2, flow, rng.line());
      for (int k = 0; k < 40; k++)
        read_line(1 + k % 2, flow, line);
      wait_lanes();
    end

    // Hits on one bank every cycle while appends write into it one at a time, with
    // CTRL.WRITE_AGE at its largest: a write takes the bank from the reads only once it
    // has waited that long, whatever its queue entry held before. The reads start two
    // groups below the next append and the appends open up to four more groups, so the
    // reads span SLOT_ROWS - 7 groups to stay inside the tail range.
    line      = model.flows[flow].end_line;
    aged_bank = line % NUM_BANKS;
    aged_from = cycle;
    aged_on   = 1;
    foreach (timing_last[lane])
      timing_last[lane] = -1;
    for (int k = 0; k < 600; k++)
      read(0, flow, own_offset(line - NUM_BANKS * (2 + k % (SLOT_ROWS - 7))), 0, 0, TIMING_AGED);
    clocks(30);
    for (int k = 0; k < 32; k++)
      append(2, flow, rng.line(), 12);
    wait_lanes();
    aged_on = 0;
    model.error_window = 512;

    // Appends queued behind fill writes in a busy bank must not read before their own write.
    // Refetches are fast and fills slow, so the appended line is sampled every few cycles.
    model.mem_config.set_speed(4, 8, 6, 24);
    model.mem_config.fill_delay = 150;
    flow = 210;
    warm_flow(flow, 4096);
    for (int round = 0; round < 8; round++) begin
      int cold;
      cold = 211 + round;
      command(cmd_open(cold, new_flow_base(), 1000));
      wait_commands();
      clocks(GUARD_CYCLES);
      read_line(0, cold, 999);
      for (int k = 0; k < 400; k++)
        for (int lane = 1; lane < 5; lane++)
          read_line(lane, flow, 4096 - NUM_BANKS * (1 + (k + lane) % (SLOT_ROWS - 1)));
      clocks(180 + 15 * round);
      append(0, cold, rng.line());
      for (int k = 0; k < 60; k++)
        for (int lane = 5; lane < 8; lane++)
          read_line(lane, cold, 1000, 6 + lane);
      wait_lanes();
    end
    model.mem_config.fill_delay = 0;
    model.mem_config.set_speed(8, 30, 6, 24);
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet(50);

    check_fill_in_busy_bank();
    check_dictionary_behind_slow();
    check_dictionary_stream();
    check_pending_lines();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Spill order: reads must wait for the write responses of earlier spills
  // --------------------------------------------------------------------------

  task automatic test_spill_order();
    int flow;
    int lines;
    cycle_limit = 90000;
    model.mem_config.set_speed(4, 12, 800, 1500);
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    flow = 300;
    command(cmd_open(flow, new_flow_base(), 0));
    pool.delete();
    for (int i = 0; i < NUM_SLOTS + 4; i++) begin
      pool.push_back(310 + i);
      command(cmd_open(310 + i, new_flow_base(), 64));
    end
    wait_commands();

    lines = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 64; k++)
        append(round, flow, rng.line());
      lines += 64;
      wait_lanes();

      // Evict the flow, then read it back once the appends are older than the error window
      foreach (pool[i])
        read_line(1 + i % 7, pool[i], rng.below(64));
      wait_lanes();
      clocks(600);
      for (int k = 0; k < lines; k++)
        read_line(k % NUM_LANES, flow, k);
      wait_lanes();
    end

    // Close while spills wait for their responses, reopen over the same window
    begin
      int unsigned base;
      base = model.flows[flow].base;
      for (int k = 0; k < 16; k++)
        append(k % NUM_LANES, flow, rng.line());
      while (model.flows[flow].spills != 0 || !lanes_idle())
        @(posedge clk);
      clocks(GUARD_CYCLES);
      command(cmd_close(flow));
      wait_commands();
      clocks(GUARD_CYCLES);
      command(cmd_open(flow, base, model.flows[flow].end_line));
      wait_commands();
      clocks(600);
      for (int k = 0; k < 32; k++)
        read_line(k % NUM_LANES, flow, model.flows[flow].end_line - 1 - k);
      wait_lanes();
    end

    check_reopen_during_writeback();
    check_close_with_waiting_append();

    // Commands meeting appends accepted before them, and the context after CLOSE
    model.mem_config.set_speed(8, 30, 6, 24);
    for (int trial = 0; trial < 3; trial++) begin
      check_append_before_close(96 + trial, 3000 + 32 * trial, trial == 0 ? 60 : 200 * trial);
      check_append_before_open(90 + 2 * trial, 91 + 2 * trial, 3016 + 32 * trial,
                               trial == 0 ? 60 : 200 * trial);
    end
    check_close_write_back();

    // Reads held behind a slow read while a CLOSE or OPEN of their flow arrives
    for (int trial = 0; trial < 3; trial++) begin
      check_read_before_close(520 + trial, 530 + trial, 2 + trial, trial == 0 ? 60 : 200 * trial);
      check_read_before_open(540 + trial, 550 + trial, 5 + trial, trial == 0 ? 60 : 200 * trial);
    end

    // Dictionary reads held behind a slow read while an ATTACH or DETACH of their flow arrives
    for (int trial = 0; trial < 3; trial++) begin
      check_read_before_attach(580 + trial, 590 + trial, trial, trial == 0 ? 60 : 200 * trial);
      check_read_before_detach(600 + trial, 610 + trial, 7 - trial, trial == 0 ? 60 : 200 * trial);
    end

    // Appends on the lanes while a CLOSE waits for older appends and then for held reads
    for (int trial = 0; trial < 2; trial++)
      check_append_gate_held(560 + trial, 570 + trial, 4 + 3 * trial);

    // Spill buffer back-pressure
    for (int k = 0; k < 300; k++)
      append(k % NUM_LANES, flow, rng.line());
    wait_lanes();
    final_checks();
  endtask

  function automatic int appends_waiting();
    int count;
    count = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      count += append_queue[lane].size() + int'(lane_ap_valid[lane]);
    return count;
  endfunction

  // CLOSE and OPEN of a flow whose slot was just taken by another flow's miss. The old
  // end's write-back waits behind that miss's fill, which waits for the write responses
  // of earlier spills, so both commands complete before it. The reopened window must keep
  // its own end.
  task automatic check_reopen_during_writeback();
    int          first;
    int          victim;
    int          cold;
    int unsigned base;
    first = 340;
    for (int round = 0; round < 2; round++) begin
      victim = free_flows(first + round * (NUM_SLOTS + 1), NUM_SLOTS + 1);
      cold   = victim + NUM_SLOTS;
      for (int i = 0; i <= NUM_SLOTS; i++)
        command(cmd_open(victim + i, new_flow_base(), 200));
      wait_commands();
      clocks(GUARD_CYCLES);
      for (int i = 0; i < NUM_SLOTS; i++) begin
        read_line(i % NUM_LANES, victim + i, 199);
        wait_lanes();
      end
      wait_quiet(20);

      base = round == 0 ? model.flows[victim].base : new_flow_base();
      append(0, victim + NUM_SLOTS - 1, rng.line());
      append(1, victim + NUM_SLOTS - 1, rng.line());
      wait_lanes();
      read_line(2, cold, 199);
      clocks(40);
      command(cmd_close(victim));
      command(cmd_open(victim, base, 150 + 40 * round));
      wait_commands();
      clocks(GUARD_CYCLES);
      read_line(3, victim, 149);
      read_line(4, victim, 160);
      wait_quiet();
      check_context(victim);
      for (int k = 0; k < TAIL + 8; k++)
        read_line(k % NUM_LANES, victim, 170 + 40 * round - k);
      wait_lanes();
    end
  endtask

  // A flow's appends wait for spill buffer room while CLOSE marks its slot closing. The
  // waiting append must not hold the closing slot: once the appends are spilled or
  // dropped, the slot is free, and the next miss takes it without an eviction.
  task automatic check_close_with_waiting_append();
    int          held;
    int          cold;
    int unsigned line;
    int          waiting;
    longint      start;
    held = free_flows(380, 2);
    cold = held + 1;
    command(cmd_open(held, new_flow_base(), 64));
    command(cmd_open(cold, new_flow_base(), 64));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, held, 63);
    wait_quiet(20);

    model.mem_config.aw_ready_percent = 0;
    model.mem_config.w_ready_percent  = 0;
    for (int k = 0; k < STAGE_LINES + 12; k++)
      append(k % 4, held, rng.line());
    do begin
      waiting = appends_waiting();
      clocks(50);
    end while (appends_waiting() != waiting);
    command(cmd_close(held));
    clocks(100);
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    wait_commands();

    // Appends accepted before the CLOSE are written and spilled
    start = cycle;
    while (!(lanes_idle() && mem.idle()) && cycle - start < 20000)
      @(posedge clk);
    clocks(300);
    line = model.flows[held].end_line;
    for (int k = 0; k < 16; k++) begin
      line = (line - 1) & LINE_MASK;
      if (!model.spill_waiting(held, line))
        break;
      bench_fail($sformatf("append of line %0d to flow %0d accepted before its CLOSE was not spilled",
                           line, held));
      model.withdraw_append(held, line);
    end
    wait_quiet();

    reg_write(REG_EVICTIONS, 32'h0);
    reg_write(REG_MISSES, 32'h0);
    read_line(1, cold, 63);
    wait_quiet(20);
    reg_expect(REG_MISSES, 1);
    reg_expect(REG_EVICTIONS, 0);
  endtask

  // Every slot is taken by a cold flow whose fill is held back for 900 cycles, so that
  // no slot is eligible and an append of a flow without a slot waits in the queue.
  task automatic hold_every_slot(int first);
    int unsigned bursts;
    longint      start;
    first = free_flows(first, NUM_SLOTS);
    for (int i = 0; i < NUM_SLOTS; i++)
      command(cmd_open(first + i, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    bursts = mem.fills;
    model.mem_config.fill_delay = 900;
    for (int i = 0; i < NUM_SLOTS; i++)
      append(i % NUM_LANES, first + i, rng.line());
    start = cycle;
    while (mem.fills - bursts < NUM_SLOTS && cycle - start < 2000)
      @(posedge clk);
    if (mem.fills - bursts < NUM_SLOTS)
      bench_fail($sformatf("%0d fills of %0d cold flows issued within 2000 cycles", mem.fills - bursts,
                           NUM_SLOTS));
    model.mem_config.fill_delay = 0;
  endtask

  task automatic wait_spilled(int flow, int limit);
    longint start;
    start = cycle;
    while ((model.flows[flow].spills != 0 || !lanes_idle()) && cycle - start < limit)
      @(posedge clk);
  endtask

  // An append accepted long before a CLOSE of its flow must be written and spilled
  task automatic check_append_before_close(int flow, int first, int gap);
    int unsigned line;
    command(cmd_open(flow, new_flow_base(), 777));
    wait_commands();
    hold_every_slot(first);
    line = model.flows[flow].end_line;
    append(0, flow, rng.line());
    wait_lanes();
    clocks(gap);
    command(cmd_close(flow));
    wait_commands();
    wait_spilled(flow, 3000);
    if (model.spill_waiting(flow, line)) begin
      bench_fail($sformatf("append of line %0d to flow %0d accepted %0d cycles before its CLOSE was not spilled",
                           line, flow, gap));
      model.withdraw_append(flow, line);
      wait_quiet(50);
    end else begin
      wait_quiet(50);
      check_context(flow);
    end
    check_counters();
  endtask

  // An append accepted while its flow is closed must be dropped, even when an OPEN of
  // that flow is accepted before the append reaches the miss handler
  task automatic check_append_before_open(int open_flow, int closed_flow, int first, int gap);
    logic [31:0] errors;
    command(cmd_open(open_flow, new_flow_base(), 300));
    wait_commands();
    hold_every_slot(first);
    append(0, open_flow, rng.line());
    wait_lanes();
    clocks(2);
    append(1, closed_flow, rng.line());
    wait_lanes();
    clocks(gap);
    command(cmd_open(closed_flow, new_flow_base(), 1000));
    wait_commands();
    wait_spilled(open_flow, 3000);
    wait_quiet(50);
    reg_read(REG_CMD_ERRORS, errors);
    if (errors != model.cmd_errors)
      bench_fail($sformatf("append to closed flow %0d accepted %0d cycles before its OPEN: CMD_ERRORS %0d, expected %0d",
                           closed_flow, gap, errors, model.cmd_errors));
    clear_counters();
    read_line(2, closed_flow, 1000);
    read_line(3, closed_flow, 999);
    wait_lanes();
  endtask

  // A closed context holds no slot and keeps the end that the slot reached. A CLOSE
  // right before an OPEN of the same flow must not carry the old slot into the new window.
  task automatic check_close_write_back();
    logic [63:0] word;
    int          flow;
    int unsigned base;
    flow = 77;
    base = new_flow_base();
    command(cmd_open(flow, base, 1000));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 999);
    wait_quiet(20);
    for (int k = 0; k < 5; k++)
      append(k % NUM_LANES, flow, rng.line());
    wait_quiet(50);
    command(cmd_close(flow));
    wait_commands();
    clocks(GUARD_CYCLES);
    table_read(0, flow, word);
    if (word[CTX_OPEN] || word[CTX_SVALID] || word[CTX_END_LSB +: LINE_W] != 19'd1005)
      bench_fail($sformatf("context of flow %0d after CLOSE: open %0d svalid %0d slot %0d end %0d, expected svalid 0 and end 1005",
                           flow, word[CTX_OPEN], word[CTX_SVALID], word[CTX_SLOT_LSB +: SLOT_W],
                           word[CTX_END_LSB +: LINE_W]));

    // Reopened from the context's end, in the next cycle and later
    for (int round = 0; round < 2; round++) begin
      command(cmd_open(flow, base, model.flows[flow].end_line));
      wait_commands();
      clocks(GUARD_CYCLES);
      read_line(0, flow, model.flows[flow].end_line - 1);
      wait_quiet(20);
      for (int k = 0; k < 5; k++)
        append(k % NUM_LANES, flow, rng.line());
      wait_quiet(50);
      command(cmd_close(flow));
      if (round == 0)
        command(cmd_open(flow, base, model.flows[flow].end_line + 5));
      wait_commands();
      clocks(GUARD_CYCLES);
      for (int k = 0; k < 16; k++)
        read_line(k % NUM_LANES, flow, model.flows[flow].end_line - 1 - k);
      wait_lanes();
      check_context(flow);
      if (round == 0) begin
        command(cmd_close(flow));
        wait_commands();
      end
    end
    wait_quiet(50);
    check_context(flow);
  endtask

  // A read of a cold flow waits on one lane for its refetch, so the three reads of the flow
  // under test behind it are accepted and held in L1 and both L0 entries. The held reads
  // take lines of the flow's own history, or of its dictionary. The memory answers reads
  // about 300 cycles after a command accepted gap cycles after the first held read.
  task automatic hold_lane(int lane, int cold, int flow, int unsigned line, int gap,
                           output hwc_read slow, output hwc_read held[3], input bit dictionary = 0);
    slow = null;
    model.mem_config.set_speed(gap + 300, gap + 360, 6, 24);
    read_line(lane, cold, model.flows[cold].end_line - 1);
    for (int k = 0; k < 3; k++)
      if (dictionary)
        read(lane, flow, dict_offset(line - k * (NUM_BANKS + 1)));
      else
        read_line(lane, flow, line - k * (NUM_BANKS + 1));
    while (read_queue[lane].size() != 0 || lane_rd_valid[lane])
      @(posedge clk);
    if (outstanding[lane].size() != 4) begin
      bench_fail($sformatf("lane %0d holds %0d reads after the slow read of flow %0d, expected 4",
                           lane, outstanding[lane].size(), cold));
      model.mem_config.set_speed(8, 30, 6, 24);
      return;
    end
    slow = outstanding[lane][0];
    foreach (held[k])
      held[k] = outstanding[lane][k + 1];
  endtask

  task automatic command_after(hwc_read first, int gap, logic [63:0] data, output longint accepted);
    while (cycle < first.accept_cycle + gap)
      @(posedge clk);
    command(data);
    while (command_queue.size() != 0 || cmd_valid)
      @(posedge clk);
    accepted = command_accepted;
    model.mem_config.set_speed(8, 30, 6, 24);
  endtask

  // The case is reached only if the held reads were accepted before the command's
  // acceptance edge, and the slow read ahead of them was still outstanding then.
  function automatic bit held_across(string name, hwc_read slow, hwc_read held[3], longint accepted);
    if (held[2].accept_cycle < accepted && accepted < slow.answer_cycle)
      return 1;
    bench_fail($sformatf("%s of flow %0d accepted at %0d: slow read answered at %0d, last held read accepted at %0d, so no read was held across the command",
                         name, held[0].flow, accepted, slow.answer_cycle, held[2].accept_cycle));
    return 0;
  endfunction

  function automatic int held_errors(hwc_read held[3]);
    int count;
    count = 0;
    foreach (held[k])
      count += int'(held[k].answer_error);
    return count;
  endfunction

  // Reads of an open flow's cached lines, accepted behind another flow's slow read, must
  // return data although a CLOSE of the flow is accepted while they wait.
  task automatic check_read_before_close(int flow, int cold, int lane, int gap);
    hwc_read slow;
    hwc_read held[3];
    longint  accepted;
    command(cmd_open(flow, new_flow_base(), 1000));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 999);
    wait_quiet(20);

    hold_lane(lane, cold, flow, 999, gap, slow, held);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], gap, cmd_close(flow), accepted);
    wait_commands();
    wait_lanes();
    if (held_across("CLOSE", slow, held, accepted) && held_errors(held) != 0)
      bench_fail($sformatf("%0d of 3 reads of open flow %0d accepted %0d to %0d cycles before its CLOSE answered with an error",
                           held_errors(held), flow, accepted - held[2].accept_cycle,
                           accepted - held[0].accept_cycle));

    // The CLOSE has taken effect once the held reads are answered
    clocks(GUARD_CYCLES);
    read_line(lane, flow, 999);
    wait_quiet(20);
    check_context(flow);
  endtask

  // Reads of a closed flow, accepted behind another flow's slow read, must return an error
  // although an OPEN whose window holds their lines is accepted while they wait. Reads
  // after the OPEN are served from the new window.
  task automatic check_read_before_open(int flow, int cold, int lane, int gap);
    hwc_read slow;
    hwc_read held[3];
    longint  accepted;
    command(cmd_open(flow, new_flow_base(), 800));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 799);
    wait_quiet(20);
    command(cmd_close(flow));
    wait_commands();
    wait_quiet(20);

    hold_lane(lane, cold, flow, 790, gap, slow, held);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], gap, cmd_open(flow, new_flow_base(), 800), accepted);
    wait_commands();
    wait_lanes();
    if (held_across("OPEN", slow, held, accepted) && held_errors(held) != 3)
      bench_fail($sformatf("%0d of 3 reads of closed flow %0d accepted %0d to %0d cycles before its OPEN answered with data",
                           3 - held_errors(held), flow, accepted - held[2].accept_cycle,
                           accepted - held[0].accept_cycle));

    // New window
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 3; k++)
      read_line(lane, flow, 790 - k * (NUM_BANKS + 1));
    read_line(lane, flow, 799);
    wait_quiet(20);
    check_context(flow);
  endtask

  // Dictionary reads of an open, detached flow, accepted behind another flow's slow read,
  // must return an error although an ATTACH of the flow is accepted while they wait.
  // The cold flow is attached to the same dictionary and reads it first, so that in the
  // final drop the dictionary holds a slot that the held reads could hit. Reads after the
  // ATTACH return the dictionary's lines.
  task automatic check_read_before_attach(int flow, int cold, int lane, int gap);
    hwc_read     slow;
    hwc_read     held[3];
    longint      accepted;
    logic [23:0] hash;
    hash = {14'(flow), 10'(flow)};
    command(cmd_dict_load(hash, new_dict_base(), 64));
    command(cmd_open(flow, new_flow_base(), 1000));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    command(cmd_attach(cold, hash));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 999);
    read(1, cold, dict_offset(63));
    wait_quiet(20);

    hold_lane(lane, cold, flow, 40, gap, slow, held, 1);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], gap, cmd_attach(flow, hash), accepted);
    wait_commands();
    wait_lanes();
    if (held_across("ATTACH", slow, held, accepted) && held_errors(held) != 3)
      bench_fail($sformatf("%0d of 3 dictionary reads of detached flow %0d accepted %0d to %0d cycles before its ATTACH answered with data",
                           3 - held_errors(held), flow, accepted - held[2].accept_cycle,
                           accepted - held[0].accept_cycle));

    // Attached once the held reads are answered
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 3; k++)
      read(lane, flow, dict_offset(40 - k * (NUM_BANKS + 1)));
    wait_quiet(20);
    check_context(flow);
    check_dedupe(hash[9:0]);

    // Both references dropped, so that a dictionary slot is released
    command(cmd_close(flow));
    command(cmd_close(cold));
    wait_commands();
    wait_quiet(20);
  endtask

  // Dictionary reads of an attached flow, accepted behind another flow's slow read, must
  // return the dictionary's lines although a DETACH of the flow is accepted while they
  // wait. The flow reads its dictionary first, so that in the final drop the held reads
  // can hit in the dictionary's slot. Reads after the DETACH return an error.
  task automatic check_read_before_detach(int flow, int cold, int lane, int gap);
    hwc_read     slow;
    hwc_read     held[3];
    longint      accepted;
    logic [23:0] hash;
    hash = {14'(flow), 10'(flow)};
    command(cmd_dict_load(hash, new_dict_base(), 64));
    command(cmd_open(flow, new_flow_base(), 1000));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    command(cmd_attach(flow, hash));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 999);
    read(1, flow, dict_offset(63));
    wait_quiet(20);

    hold_lane(lane, cold, flow, 40, gap, slow, held, 1);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], gap, cmd_detach(flow), accepted);
    wait_commands();
    wait_lanes();
    if (held_across("DETACH", slow, held, accepted) && held_errors(held) != 0)
      bench_fail($sformatf("%0d of 3 dictionary reads of attached flow %0d accepted %0d to %0d cycles before its DETACH answered with an error",
                           held_errors(held), flow, accepted - held[2].accept_cycle,
                           accepted - held[0].accept_cycle));

    // Detached once the held reads are answered
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 3; k++)
      read(lane, flow, dict_offset(40 - k * (NUM_BANKS + 1)));
    wait_quiet(20);
    check_context(flow);
    check_dedupe(hash[9:0]);
  endtask

  // With the write channel stalled, appends of a flow fill the spill buffer and the append
  // queue, and more wait on the lanes. Reads of the flow are held behind another flow's
  // miss, whose fill waits for the spills. A CLOSE of the flow waits first for the queued
  // appends, which clear soon after the channel is released, and then for the held reads.
  // The appends still on the lanes must wait until the CLOSE has taken effect, and every
  // one of them is then dropped.
  task automatic check_append_gate_held(int flow, int cold, int lane);
    hwc_read     slow;
    hwc_read     held[3];
    int          waiting;
    longint      released;
    logic [31:0] errors;
    command(cmd_open(flow, new_flow_base(), 1000));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow, 999);
    wait_quiet(20);
    clear_counters();

    // Appends backed up behind the stalled write channel
    model.mem_config.aw_ready_percent = 0;
    model.mem_config.w_ready_percent  = 0;
    for (int k = 0; k < STAGE_LINES + 12; k++)
      append(k % 4, flow, rng.line());
    do begin
      waiting = appends_waiting();
      clocks(50);
    end while (appends_waiting() != waiting);

    hold_lane(lane, cold, flow, 1063, 0, slow, held);
    waiting = appends_waiting();
    if (slow == null || waiting == 0) begin
      if (slow != null)
        bench_fail($sformatf("no append of flow %0d left on the lanes with the write channel stalled", flow));
      model.mem_config.aw_ready_percent = 100;
      model.mem_config.w_ready_percent  = 100;
      model.mem_config.set_speed(8, 30, 6, 24);
      wait_quiet(20);
      return;
    end

    // CLOSE waiting for the queued appends, then the channel released
    command(cmd_close(flow));
    while (command_queue.size() != 0 || cmd_valid)
      @(posedge clk);
    clocks(30);
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    released = cycle;
    wait_commands();
    wait_lanes();
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_quiet(20);

    if (slow.answer_cycle < released + 20)
      bench_fail($sformatf("slow read of flow %0d answered %0d cycles after the write channel was released, too early to hold the CLOSE of flow %0d after its appends cleared",
                           cold, slow.answer_cycle - released, flow));
    reg_read(REG_CMD_ERRORS, errors);
    if (errors != model.cmd_errors)
      bench_fail($sformatf("%0d appends to flow %0d waited on the lanes while its CLOSE waited: CMD_ERRORS %0d, expected %0d",
                           waiting, flow, errors, model.cmd_errors));
    clear_counters();
    check_context(flow);
  endtask

  // --------------------------------------------------------------------------
  // Command order: lane requests against commands accepted well before them
  // --------------------------------------------------------------------------

  task automatic read_now(int lane, int flow, logic [23:0] offset, output hwc_read item);
    read(lane, flow, offset);
    while (read_queue[lane].size() != 0 || lane_rd_valid[lane])
      @(posedge clk);
    item = outstanding[lane][$];
  endtask

  task automatic wait_answer(hwc_read item, int limit);
    longint start;
    start = cycle;
    while (item.answer_cycle < 0 && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic wait_appends();
    while (appends_waiting() != 0)
      @(posedge clk);
  endtask

  // Appends accepted gap cycles after an OPEN must be written and spilled, although the
  // command unit may still hold the OPEN behind an ATTACH of another flow whose two
  // 700-cycle refetches were accepted before it.
  task automatic check_append_after_open(int held, int flow, logic [23:0] hash, int gap);
    logic [31:0] errors;
    int unsigned expected_errors;
    int          lost;
    longint      opened;
    addr_t       addr;
    command(cmd_open(held, new_flow_base(), 4000));
    command(cmd_dict_load(hash, new_dict_base(), 64));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, held, 3999);
    wait_quiet(20);
    clear_counters();

    // Refetches, then the ATTACH and the OPEN
    model.mem_config.set_speed(700, 700, 6, 24);
    read_line(0, held, 2600);
    read_line(0, held, 3071);
    while (read_queue[0].size() != 0 || lane_rd_valid[0])
      @(posedge clk);
    clocks(50);
    command(cmd_attach(held, hash));
    command(cmd_open(flow, new_flow_base(), 500));
    wait_commands();
    opened = command_accepted;

    // Four appends on lanes 1 to 3
    while (cycle < opened + gap)
      @(posedge clk);
    for (int k = 0; k < 4; k++)
      append(1 + k % 3, flow, rng.line());
    wait_appends();
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_spilled(flow, 3000);

    lost = 0;
    for (int k = 0; k < 4; k++)
      lost += int'(model.spill_waiting(flow, 500 + k));
    expected_errors = model.cmd_errors;
    reg_read(REG_CMD_ERRORS, errors);
    if (lost != 0)
      bench_fail($sformatf("%0d of 4 appends to flow %0d accepted %0d cycles after its OPEN were not written and spilled",
                           lost, flow, gap));
    if (errors != expected_errors)
      bench_fail($sformatf("appends to flow %0d accepted %0d cycles after its OPEN: CMD_ERRORS %0d, expected %0d",
                           flow, gap, errors, expected_errors));
    for (int k = 3; k >= 0; k--)
      if (model.spill_waiting(flow, 500 + k))
        model.withdraw_append(flow, 500 + k);

    // Read back from the tail, then compare DRAM
    for (int k = 0; k < 4; k++)
      read_line(k, flow, 500 + k);
    wait_quiet(50);
    for (int k = 0; k < 4; k++) begin
      if (!model.flows[flow].appended.exists(500 + k))
        continue;
      addr = flow_line_addr(model.flows[flow].base, 500 + k);
      if (dram.read_line(addr) != model.flows[flow].appended[500 + k])
        bench_fail($sformatf("line %0d of flow %0d reads %h in DRAM, expected the appended %h", 500 + k,
                             flow, dram.read_line(addr), model.flows[flow].appended[500 + k]));
    end
    check_counters();

    command(cmd_close(held));
    command(cmd_close(flow));
    wait_commands();
    wait_quiet(20);
  endtask

  // OPEN of flow A waits in the command unit for an older append of A, which waits in the
  // append queue behind another flow's append while every slot waits for its fill. OPEN
  // of flow B is accepted right behind it, and a read of B accepted 300 cycles later must
  // be served from B's new window.
  task automatic check_read_behind_open(int flow_a, int flow_b, int other, int first);
    hwc_read item;
    longint  opened;
    command(cmd_open(other, new_flow_base(), 300));
    wait_commands();
    hold_every_slot(first);
    model.mem_config.set_speed(600, 600, 6, 24);
    append(0, other, rng.line());
    wait_appends();
    append(1, flow_a, rng.line());
    wait_appends();
    clocks(2);
    command(cmd_open(flow_a, new_flow_base(), 1000));
    command(cmd_open(flow_b, new_flow_base(), 2000));
    wait_commands();
    opened = command_accepted;
    while (cycle < opened + 300)
      @(posedge clk);
    read_now(2, flow_b, own_offset(1500), item);
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_answer(item, 5000);
    if (item.answer_cycle >= 0 && item.answer_error)
      bench_fail($sformatf("read of line 1500 of flow %0d accepted %0d cycles after its OPEN answered with an error",
                           flow_b, item.accept_cycle - opened));
    wait_quiet(50);
    check_counters();
  endtask

  // CLOSE of flow C, an append to the closed flow, then an OPEN of C over the same window.
  // The append waits in the queue behind another flow's append while every slot waits for
  // its fill. A read of C accepted 30 cycles after the OPEN must be served as open.
  task automatic check_read_after_reopen(int flow, int other, int first);
    hwc_read     item;
    longint      opened;
    int unsigned base;
    base = new_flow_base();
    command(cmd_open(flow, base, 800));
    command(cmd_open(other, new_flow_base(), 300));
    wait_commands();
    hold_every_slot(first);
    append(0, other, rng.line());
    wait_appends();
    command(cmd_close(flow));
    wait_commands();
    append(1, flow, rng.line());
    wait_appends();
    clocks(2);
    command(cmd_open(flow, base, 800));
    wait_commands();
    opened = command_accepted;
    while (cycle < opened + 30)
      @(posedge clk);
    read_now(2, flow, own_offset(790), item);
    wait_answer(item, 5000);
    if (item.answer_cycle >= 0 && item.answer_error)
      bench_fail($sformatf("read of line 790 of reopened flow %0d accepted %0d cycles after its OPEN answered with an error",
                           flow, item.accept_cycle - opened));
    wait_quiet(50);
    check_counters();
  endtask

  // DETACH of flow D while a 700-cycle refetch of D is in flight on lane 0, and DETACH of
  // flow E right behind it. A dictionary read of E accepted 60 cycles later must return
  // an error.
  task automatic check_dict_read_after_detach(int flow_d, int flow_e, logic [23:0] hash);
    hwc_read item;
    longint  detached;
    command(cmd_dict_load(hash, new_dict_base(), 64));
    command(cmd_open(flow_d, new_flow_base(), 4000));
    command(cmd_open(flow_e, new_flow_base(), 1000));
    command(cmd_attach(flow_d, hash));
    command(cmd_attach(flow_e, hash));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow_d, 3999);
    read(1, flow_e, dict_offset(40));
    wait_quiet(20);

    model.mem_config.set_speed(700, 700, 6, 24);
    read_line(0, flow_d, 2600);
    while (read_queue[0].size() != 0 || lane_rd_valid[0])
      @(posedge clk);
    clocks(20);
    command(cmd_detach(flow_d));
    command(cmd_detach(flow_e));
    wait_commands();
    detached = command_accepted;
    while (cycle < detached + 60)
      @(posedge clk);
    read_now(1, flow_e, dict_offset(40), item);
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_answer(item, 3000);
    if (item.answer_cycle >= 0 && !item.answer_error)
      bench_fail($sformatf("dictionary read of flow %0d accepted %0d cycles after its DETACH answered with data",
                           flow_e, item.accept_cycle - detached));
    wait_quiet(20);
    command(cmd_close(flow_d));
    command(cmd_close(flow_e));
    wait_commands();
    wait_quiet(20);
  endtask

  function automatic logic [5:0] tag_of(int flow);
    return 6'(flow) ^ 6'(flow >> 6);
  endfunction

  // Reads of a flow whose OPEN waits in the command unit behind the OPEN of a flow X, which
  // waits for reads of X that lane 0 holds behind a slow read across X's CLOSE. The command
  // unit takes one command behind a waiting one, so each of two flows F, whose tags differ
  // in every bit, has a round of its own. Lanes 1 to 7 read F 20 cycles after its OPEN is
  // accepted, and every read must be served as open. The held reads of X must still have no
  // response as the reads go in, so that the OPEN of F had not taken effect.
  task automatic check_read_behind_close(int flow_x, int flow_f, int cold);
    hwc_read     slow;
    hwc_read     held[3];
    hwc_read     items[NUM_LANES];
    int          flows[2];
    longint      accepted;
    longint      opened;
    logic [5:0]  tag;
    flow_x   = free_flows(flow_x, 1);
    cold     = free_flows(cold, 3);
    flows[0] = free_flows(flow_f, 1);
    tag      = tag_of(flows[0]);
    // A closed flow whose tag is the complement of the first's
    flows[1] = -1;
    for (int high = 63; high >= 0 && flows[1] < 0; high--) begin
      int candidate;
      candidate = {6'(high), ~tag ^ 6'(high)};
      if (candidate != flow_x && (candidate < cold || candidate > cold + 2)
          && !model.flows[candidate].open)
        flows[1] = candidate;
    end
    if (flows[1] < 0) begin
      bench_fail($sformatf("no closed flow with tag %0d", ~tag));
      return;
    end
    command(cmd_open(flow_x, new_flow_base(), 1000));
    command(cmd_open(cold, new_flow_base(), NUM_BANKS));
    command(cmd_open(cold + 1, new_flow_base(), NUM_BANKS));
    command(cmd_open(cold + 2, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow_x, 999);
    wait_quiet(20);

    for (int k = 0; k < 2; k++) begin
      hold_lane(0, cold + k, flow_x, 900, 400, slow, held);
      if (slow == null) begin
        wait_quiet(20);
        return;
      end
      command_after(held[0], 20, cmd_close(flow_x), accepted);
      command(cmd_open(flow_x, new_flow_base(), 1000));
      command(cmd_open(flows[k], new_flow_base(), 2000));
      wait_commands();
      opened = command_accepted;
      while (cycle < opened + 20)
        @(posedge clk);
      for (int lane = 1; lane < NUM_LANES; lane++)
        read(lane, flows[k], own_offset(1500 - lane));
      for (int lane = 1; lane < NUM_LANES; lane++)
        while (read_queue[lane].size() != 0 || lane_rd_valid[lane])
          @(posedge clk);
      for (int lane = 1; lane < NUM_LANES; lane++)
        items[lane] = outstanding[lane][outstanding[lane].size() - 1];
      if (held[2].answer_cycle >= 0 && held[2].answer_cycle <= items[NUM_LANES - 1].accept_cycle)
        bench_fail($sformatf("reads of flow %0d held across its CLOSE were answered before the reads of flow %0d behind its OPEN went in",
                             flow_x, flows[k]));
      for (int lane = 1; lane < NUM_LANES; lane++) begin
        wait_answer(items[lane], 5000);
        if (items[lane].answer_cycle >= 0 && items[lane].answer_error)
          bench_fail($sformatf("lane %0d read of flow %0d accepted %0d cycles after its OPEN, behind a waiting OPEN, answered with an error",
                               lane, flows[k], items[lane].accept_cycle - opened));
      end
      model.mem_config.set_speed(8, 30, 6, 24);
      wait_quiet(50);
    end

    // A CLOSE of the first flow waits behind the OPEN of X in the same way. The flow's
    // newest lines are in the tail, and the CLOSE reaches the slot directory only in the
    // cycle after its decision, so a read of them that stopped waiting while the CLOSE is
    // in its decision register would be answered from the tail. Every read must return an
    // error.
    for (int k = 0; k < 4; k++)
      append(1 + k, flows[0], rng.line());
    wait_quiet(50);
    hold_lane(0, cold + 2, flow_x, 900, 400, slow, held);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], 20, cmd_close(flow_x), accepted);
    command(cmd_open(flow_x, new_flow_base(), 1000));
    command(cmd_close(flows[0]));
    wait_commands();
    opened = command_accepted;
    while (cycle < opened + 20)
      @(posedge clk);
    for (int lane = 1; lane < NUM_LANES; lane++)
      read_line(lane, flows[0], model.flows[flows[0]].end_line - 1 - (lane % 4));
    for (int lane = 1; lane < NUM_LANES; lane++)
      while (read_queue[lane].size() != 0 || lane_rd_valid[lane])
        @(posedge clk);
    for (int lane = 1; lane < NUM_LANES; lane++)
      items[lane] = outstanding[lane][outstanding[lane].size() - 1];
    if (held[2].answer_cycle >= 0 && held[2].answer_cycle <= items[NUM_LANES - 1].accept_cycle)
      bench_fail($sformatf("reads of flow %0d held across its CLOSE were answered before the reads of flow %0d behind its CLOSE went in",
                           flow_x, flows[0]));
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      wait_answer(items[lane], 5000);
      if (items[lane].answer_cycle >= 0 && !items[lane].answer_error)
        bench_fail($sformatf("lane %0d read of flow %0d accepted %0d cycles after its CLOSE, behind a waiting OPEN, answered with data",
                             lane, flows[0], items[lane].accept_cycle - opened));
    end
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_quiet(50);
    check_counters();
  endtask

  // A CLOSE or DETACH whose held reads of its flow wait for DRAM holds only the OPEN or
  // ATTACH of that flow. On each lane, reads of one flow are held behind a slow read across
  // its CLOSE, and dictionary reads of another across its DETACH. An ATTACH of a third flow
  // and a stream of OPENs of other flows must then run at the command rate of check_stream,
  // while the held reads still have no response.
  task automatic check_other_flow_commands(int lane, int first);
    hwc_read     slow;
    hwc_read     held[3];
    longint      accepted;
    int          flows[5];
    int          stream[64];
    int          next;
    logic [23:0] hashes[2];
    first = free_flows(first, 80);
    foreach (flows[i])
      flows[i] = first + i;

    // The other flows take tags apart from the held flows' tags, so this check judges the
    // command unit's waits alone; check_commands_after_held_reads (case b) puts an OPEN of
    // a held flow's tag in a stream
    next = first + 5;
    while (tag_of(flows[2]) == tag_of(flows[1]))
      flows[2]++;
    foreach (stream[i]) begin
      while (tag_of(next) == tag_of(flows[0]) || tag_of(next) == tag_of(flows[1]) || next == flows[2])
        next++;
      stream[i] = next++;
    end
    hashes[0] = {14'(first), 10'(first)};
    hashes[1] = {14'(first + 1), 10'(first + 1)};
    command(cmd_dict_load(hashes[0], new_dict_base(), 64));
    command(cmd_dict_load(hashes[1], new_dict_base(), 64));
    command(cmd_open(flows[0], new_flow_base(), 1000));
    command(cmd_open(flows[1], new_flow_base(), 1000));
    command(cmd_open(flows[2], new_flow_base(), 1000));
    command(cmd_open(flows[3], new_flow_base(), NUM_BANKS));
    command(cmd_open(flows[4], new_flow_base(), NUM_BANKS));
    command(cmd_attach(flows[1], hashes[0]));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flows[0], 999);
    read(1, flows[1], dict_offset(63));
    wait_quiet(20);

    // Reads of the window that CLOSE leaves, then OPENs of other flows
    hold_lane(lane, flows[3], flows[0], 900, 400, slow, held);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], 20, cmd_close(flows[0]), accepted);
    wait_commands();
    start_measure();
    for (int i = 0; i < 32; i++)
      command(cmd_open(stream[i], new_flow_base(), 100), 1);
    wait_commands();
    if (held[2].answer_cycle >= 0)
      bench_fail($sformatf("lane %0d reads held across the CLOSE of flow %0d were answered before the stream ended",
                           lane, flows[0]));
    check_stream($sformatf("open_beside_close_lane%0d", lane), 1.05, 0);
    wait_lanes();

    // Dictionary reads that DETACH leaves, then an ATTACH of another flow and more OPENs
    hold_lane(lane, flows[4], flows[1], 40, 400, slow, held, 1);
    if (slow == null) begin
      wait_quiet(20);
      return;
    end
    command_after(held[0], 20, cmd_detach(flows[1]), accepted);
    wait_commands();
    start_measure();
    command(cmd_attach(flows[2], hashes[1]), 1);
    for (int i = 0; i < 32; i++)
      command(cmd_open(stream[32 + i], new_flow_base(), 100), 1);
    wait_commands();
    if (held[2].answer_cycle >= 0)
      bench_fail($sformatf("lane %0d dictionary reads held across the DETACH of flow %0d were answered before the stream ended",
                           lane, flows[1]));
    check_stream($sformatf("attach_beside_detach_lane%0d", lane), 1.05, 0);
    wait_lanes();
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_quiet(20);
  endtask

  // --------------------------------------------------------------------------
  // OPEN and ATTACH beside reads left by other flows
  // --------------------------------------------------------------------------

  task automatic command_accept(logic [63:0] data, output longint accepted);
    command(data);
    while (command_queue.size() != 0 || cmd_valid)
      @(posedge clk);
    accepted = command_accepted;
  endtask

  // A CLOSE of another flow leaves two of its refetches on one lane, one behind the
  // other, so the second is answered only after two DRAM reads. A DETACH of the flow
  // under test (a CLOSE in the OPEN rounds) leaves one of its refetches on another lane,
  // answered after one. The command unit lists both flows until the last left read is
  // answered, but the ATTACH (or OPEN) of the flow under test must wait for its own read
  // only. The two rounds of each command swap lanes, so that lane 2 holds the other
  // flow's reads in one and the flow's own read in the other. Reads of the flow after the
  // command must return the new dictionary or window.
  task automatic check_own_left_wait();
    localparam int DRAM_CYCLES = 400;
    localparam int LIMIT       = 16;
    int          lanes[4][2] = '{'{2, 5}, '{6, 2}, '{2, 5}, '{6, 2}};
    hwc_read     other_reads[2];
    hwc_read     own_read;
    int          first;
    int          other;
    int          own;
    int          keep;
    int          spare;
    int          index[2];
    logic [23:0] hashes[2];
    bit          dictionary;
    string       name;
    longint      left;
    longint      accepted;
    first = 3600;
    for (int round = 0; round < 4; round++) begin
      int slow_lane;
      int own_lane;
      slow_lane  = lanes[round][0];
      own_lane   = lanes[round][1];
      dictionary = round < 2;
      name       = dictionary ? "ATTACH" : "OPEN";
      first      = free_flows(first, 6);
      other      = first;
      own        = first + 1;
      keep       = first + 2;
      spare      = 0;
      while (spare == slow_lane || spare == own_lane)
        spare++;

      // Two dedupe entries without references
      index[0] = own % 1024;
      for (int k = 0; k < 2; k++) begin
        if (k == 1)
          index[1] = (index[0] + 1) % 1024;
        while (model.dicts[index[k]].refs != 0)
          index[k] = (index[k] + 1) % 1024;
        hashes[k] = {14'(own + k), 10'(index[k])};
      end

      // Slots for both flows, and in the final drop one for the dictionary
      command(cmd_open(other, new_flow_base(), 1000));
      command(cmd_open(own, new_flow_base(), 1000));
      if (dictionary) begin
        command(cmd_dict_load(hashes[0], new_dict_base(), 1024));
        command(cmd_dict_load(hashes[1], new_dict_base(), 1024));
        command(cmd_open(keep, new_flow_base(), 100));
        command(cmd_attach(own, hashes[0]));
        command(cmd_attach(keep, hashes[0]));
      end
      wait_commands();
      clocks(GUARD_CYCLES);
      read_line(0, other, 999);
      read_line(1, own, 999);
      if (dictionary)
        read(2, own, dict_offset(1023));
      wait_quiet(20);

      // Refetches that the CLOSE and DETACH leave
      model.mem_config.set_speed(DRAM_CYCLES, DRAM_CYCLES, 6, 24);
      read_line(slow_lane, other, 400);
      read_line(slow_lane, other, 300);
      if (dictionary)
        read(own_lane, own, dict_offset(10));
      else
        read_line(own_lane, own, 500);
      while (read_queue[slow_lane].size() != 0 || lane_rd_valid[slow_lane] ||
             read_queue[own_lane].size() != 0 || lane_rd_valid[own_lane])
        @(posedge clk);
      if (outstanding[slow_lane].size() != 2 || outstanding[own_lane].size() != 1) begin
        bench_fail($sformatf("lanes %0d and %0d hold %0d and %0d refetches, expected 2 and 1",
                             slow_lane, own_lane, outstanding[slow_lane].size(),
                             outstanding[own_lane].size()));
        model.mem_config.set_speed(8, 30, 6, 24);
        wait_quiet(20);
        return;
      end
      other_reads[0] = outstanding[slow_lane][0];
      other_reads[1] = outstanding[slow_lane][1];
      own_read       = outstanding[own_lane][0];
      command_accept(cmd_close(other), left);
      command_accept(dictionary ? cmd_detach(own) : cmd_close(own), left);

      // The command, a read of the flow and three commands of other flows
      command_accept(dictionary ? cmd_attach(own, hashes[1]) : cmd_open(own, new_flow_base(), 1000),
                     accepted);
      if (dictionary)
        read(spare, own, dict_offset(20));
      else
        read_line(spare, own, 500);
      command_accept(cmd_open(first + 3, new_flow_base(), 100), accepted);
      command_accept(cmd_open(first + 4, new_flow_base(), 100), accepted);
      command(cmd_open(first + 5, new_flow_base(), 100));
      wait_commands();
      wait_lanes();
      model.mem_config.set_speed(8, 30, 6, 24);

      // The lane frees its slow entry two cycles before the response reaches the port, and
      // the second command behind is accepted a cycle after the ATTACH or OPEN leaves the
      // request stage, so it may come at most a cycle before the response (it comes a
      // cycle after it). The limit adds room for the miss handler's context accesses for
      // the other flow's second refetch, made meanwhile, which have priority and can cost
      // the command three cycles each.
      if (own_read.answer_cycle <= left || other_reads[1].answer_cycle <= own_read.answer_cycle + LIMIT)
        bench_fail($sformatf("left read of flow %0d on lane %0d answered at %0d, its %s accepted at %0d, second left read of flow %0d on lane %0d at %0d, so the case was not reached",
                             own, own_lane, own_read.answer_cycle, dictionary ? "DETACH" : "CLOSE",
                             left, other, slow_lane, other_reads[1].answer_cycle));
      else if (accepted < own_read.answer_cycle - 1)
        bench_fail($sformatf("%s of flow %0d took effect before its left read on lane %0d was answered: second command behind it accepted at %0d, read answered at %0d",
                             name, own, own_lane, accepted, own_read.answer_cycle));
      else if (accepted > own_read.answer_cycle + LIMIT)
        bench_fail($sformatf("%s of flow %0d waited for left reads of flow %0d on lane %0d: second command behind it accepted %0d cycles after the flow's own left read on lane %0d was answered (limit %0d), %0d after flow %0d's last",
                             name, own, other, slow_lane, accepted - own_read.answer_cycle, own_lane,
                             LIMIT, accepted - other_reads[1].answer_cycle, other));
      wait_quiet(20);
      check_context(own);
      if (dictionary)
        check_dedupe(index[1]);

      command(cmd_close(own));
      if (dictionary)
        command(cmd_close(keep));
      for (int k = 3; k < 6; k++)
        command(cmd_close(first + k));
      wait_commands();
      wait_quiet(20);
      first += 8;
    end
  endtask

  task automatic test_cmd_order();
    cycle_limit = cycle + 150000;
    model.mem_config.set_speed(8, 30, 6, 24);
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;

    // Appends behind an OPEN held behind a slow ATTACH
    check_append_after_open(3000, 3101, 24'h0001A7, 60);
    check_append_after_open(3000, 3101, 24'h0001A7, 150);
    check_append_after_open(3000, 3101, 24'h0001A7, 400);

    // Reads behind commands that the command unit may still hold
    check_read_behind_open(3110, 3111, 3112, 3200);
    check_read_after_reopen(3120, 3121, 3240);
    check_dict_read_after_detach(3130, 3131, 24'h0002B9);

    // Reads behind a waiting CLOSE, and commands of other flows beside held reads
    check_read_behind_close(3140, 3400, 3260);
    for (int lane = 0; lane < NUM_LANES; lane++)
      check_other_flow_commands(lane, 2000 + 80 * lane);

    // OPEN and ATTACH beside reads that other flows' commands left
    check_own_left_wait();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Command rate beside refetches and appends
  // --------------------------------------------------------------------------

  // The miss handler has priority on the context macros and classifies each refetch with
  // one context access, which can cost a command stream three cycles. A stream may take
  // 1.05 cycles a command, for its start and the one-cycle waits of the command pipeline,
  // plus three cycles for each refetch issued while it ran, but never more than 1.32. Each
  // lane holds one refetch at a time, so with 300-cycle refetches a stream of up to 132
  // cycles meets at most eight of them, 1.29 cycles a command over 100 commands. The cap
  // keeps a stream that waits, and so meets more refetches, from loosening its own limit.
  task automatic check_stream(string name, real base = 1.05, bit figure = 1);
    int unsigned met;
    real         cycles;
    real         limit;
    met    = refetches_last - refetches_first;
    cycles = real'(commands_last - commands_first + 1) / real'(commands_measured);
    limit  = base + 3.0 * real'(met) / real'(commands_measured);
    if (limit > base + 0.27)
      limit = base + 0.27;
    if (figure) begin
      $display("FIGURE cycles_per_command_%s %0.3f", name, cycles);
      $display("FIGURE cycles_per_command_%s_limit %0.3f", name, limit);
    end
    if (cycles > limit)
      bench_fail($sformatf("%0d commands of the %s stream took %0.3f cycles a command beside %0d refetches, limit %0.3f",
                           commands_measured, name, cycles, met, limit));
  endtask

  task automatic test_cmd_rate();
    int          flows[NUM_LANES];
    int          first;
    logic [23:0] hashes[4];
    cycle_limit = cycle + 30000;
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    model.mem_config.ar_ready_percent = 100;
    model.mem_config.r_gap_percent    = 0;

    // Eight flows holding slots, four dictionaries on four dedupe macros
    first = free_flows(1000, 400);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flows[lane] = free_flows(3600, NUM_LANES) + lane;
      command(cmd_open(flows[lane], new_flow_base(), 4000));
    end
    for (int i = 0; i < 4; i++) begin
      hashes[i] = {14'(200 + i), 10'(72 + i)};
      command(cmd_dict_load(hashes[i], new_dict_base(), 256));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int lane = 0; lane < NUM_LANES; lane++)
      read_line(lane, flows[lane], 3999);
    wait_quiet(20);

    // Six refetches in flight on every lane
    model.mem_config.set_speed(300, 300, 6, 24);
    foreach (flows[lane])
      refetch_flow[lane] = flows[lane];
    refetch_depth = 6;
    clocks(700);

    start_measure();
    for (int i = 0; i < 200; i++)
      command(cmd_open(first + i, new_flow_base(), 1000), 1);
    wait_commands();
    check_stream("open");

    start_measure();
    for (int i = 0; i < 100; i++)
      command(cmd_attach(first + i, hashes[i % 4]), 1);
    wait_commands();
    check_stream("attach");

    start_measure();
    for (int i = 0; i < 100; i++)
      command(cmd_attach(first + 100 + i, hashes[0]), 1);
    wait_commands();
    check_stream("attach_one_dict");

    start_measure();
    for (int i = 0; i < 200; i++)
      command(cmd_close(first + i), 1);
    wait_commands();
    check_stream("close");

    // Flow 3000 keeps a refetch in flight on lane 0 while it is attached
    start_measure();
    for (int i = 0; i < 100; i++) begin
      if (i == 50)
        command(cmd_attach(flows[0], hashes[1]), 1);
      command(cmd_open(first + 200 + i, new_flow_base(), 1000), 1);
    end
    wait_commands();
    check_stream("open_attach");

    // Appends at one line a cycle, with no read in DRAM
    refetch_depth = 0;
    wait_lanes();
    model.mem_config.set_speed(8, 30, 6, 24);
    for (int k = 0; k < 80; k++)
      for (int lane = 0; lane < NUM_LANES; lane++)
        append(lane, flows[lane], rng.line());
    clocks(20);
    start_measure();
    for (int i = 0; i < 100; i++)
      command(cmd_close(first + 200 + i), 1);
    for (int i = 0; i < 100; i++)
      command(cmd_open(first + 300 + i, new_flow_base(), 1000), 1);
    wait_commands();
    if (appends_waiting() == 0)
      bench_fail("appends ended before the command stream beside them");
    check_stream("close_open_appends");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Commands and lane requests that meet on the lanes and the append queue
  // --------------------------------------------------------------------------

  // Flows X and H hold no slot, and every slot that no dictionary pins waits for its fill.
  // Two appends of H wait for a slot, an append of X queues behind them, and a CLOSE of X
  // follows 60 cycles later. The CLOSE must wait until that append is written and spilled,
  // so no append is dropped and the closed context ends one line on. The append queue has
  // four entries and its read pointer counts the appends since reset, so appends of a
  // third flow bring that count to the residue asked before the slots are taken. The
  // slots are taken by appends, because a lane holds one slow read at a time, and held
  // counts the slots that no dictionary pins.
  task automatic check_append_queued_before_close(int residue, int first, int held);
    int          flow_x;
    int          flow_h;
    int          pad;
    int          cold;
    int unsigned line;
    int unsigned h_line;
    line_t       data;
    logic [31:0] errors;
    bit          lost;
    addr_t       addr;
    longint      start;
    cycle_limit = cycle + 4000;
    flow_x = free_flows(first, 3);
    flow_h = flow_x + 1;
    pad    = flow_x + 2;
    command(cmd_open(flow_x, new_flow_base(), 777));
    command(cmd_open(flow_h, new_flow_base(), 777));
    command(cmd_open(pad, new_flow_base(), 64));
    wait_commands();
    clocks(GUARD_CYCLES);

    // Queue position, counting the appends that take the slots
    while ((appends_since_reset + held) % 4 != residue) begin
      append(0, pad, rng.line());
      wait_appends();
    end
    wait_quiet(20);
    check_counters();

    // Every slot taken by a cold flow whose fill the memory holds back for 900 cycles
    cold = free_flows(pad + 1, held);
    for (int i = 0; i < held; i++)
      command(cmd_open(cold + i, new_flow_base(), NUM_BANKS));
    wait_commands();
    clocks(GUARD_CYCLES);
    model.mem_config.fill_delay = 900;
    for (int i = 0; i < held; i++)
      append(i % NUM_LANES, cold + i, rng.line());
    for (int i = 0; i < held; i++)
      wait_spilled(cold + i, 300);
    model.mem_config.fill_delay = 0;
    if (appends_since_reset % 4 != residue || model.spills_pending != 0)
      bench_fail($sformatf("%0d appends since reset before the appends of flows %0d and %0d, %0d of them not spilled, expected %0d modulo 4 and all spilled",
                           appends_since_reset, flow_h, flow_x, model.spills_pending, residue));

    // H twice, then X
    h_line = model.flows[flow_h].end_line;
    append(1, flow_h, rng.line());
    wait_appends();
    append(2, flow_h, rng.line());
    wait_appends();
    line = model.flows[flow_x].end_line;
    data = rng.line();
    append(3, flow_x, data);
    wait_appends();
    clocks(60);
    if (!model.spill_waiting(flow_x, line))
      bench_fail($sformatf("append of flow %0d spilled before its CLOSE while every slot waits for its fill",
                           flow_x));
    command(cmd_close(flow_x));
    wait_commands();
    wait_spilled(flow_h, 2000);

    // The append of X spilled, or dropped and counted
    start = cycle;
    do begin
      wait_spilled(flow_x, 50);
      reg_read(REG_CMD_ERRORS, errors);
    end while (model.spill_waiting(flow_x, line) && errors == model.cmd_errors && cycle - start < 1500);

    // Every append written and spilled, none counted as an error
    reg_read(REG_CMD_ERRORS, errors);
    if (errors != model.cmd_errors)
      bench_fail($sformatf("append of flow %0d queued behind two appends of flow %0d at %0d appends since reset modulo 4, then CLOSE: CMD_ERRORS %0d, expected %0d",
                           flow_x, flow_h, residue, errors, model.cmd_errors));
    for (int k = 1; k >= 0; k--)
      if (model.spill_waiting(flow_h, h_line + k)) begin
        bench_fail($sformatf("append of line %0d to flow %0d was not spilled", h_line + k, flow_h));
        model.withdraw_append(flow_h, h_line + k);
      end
    lost = model.spill_waiting(flow_x, line);
    if (lost) begin
      bench_fail($sformatf("append of line %0d to flow %0d, queued behind two appends of flow %0d that wait for a slot, was not spilled before its CLOSE took effect (%0d appends since reset modulo 4)",
                           line, flow_x, flow_h, residue));
      model.withdraw_append(flow_x, line);
    end
    wait_quiet(50);
    check_context(flow_x);
    if (lost) begin
      model.flows[flow_x].end_line = line;
    end else begin
      addr = flow_line_addr(model.flows[flow_x].base, line);
      if (dram.read_line(addr) != data)
        bench_fail($sformatf("line %0d of closed flow %0d reads %h in DRAM, expected the appended %h",
                             line, flow_x, dram.read_line(addr), data));
    end
    check_counters();

    command(cmd_close(flow_h));
    command(cmd_close(pad));
    for (int i = 0; i < held; i++)
      command(cmd_close(cold + i));
    wait_commands();
    wait_quiet(20);
  endtask

  // First entry at or after the hash's own, on the same dedupe macro, that holds no
  // dictionary
  function automatic logic [23:0] free_hash(logic [23:0] hash);
    for (int step = 0; step < 256 && model.dicts[hash[9:0]].valid; step++)
      hash[9:0] = hash[9:0] + 10'd4;
    if (model.dicts[hash[9:0]].valid)
      bench_fail($sformatf("no free dedupe entry on macro %0d", hash[1:0]));
    return hash;
  endfunction

  // Next closed flow at or after next whose tag differs from both given tags and whose
  // context macro differs from the previous flow's
  function automatic int stream_flow(inout int next, input int previous, input logic [5:0] tag_a,
                                     input logic [5:0] tag_b);
    while (next < NUM_FLOWS && (model.flows[next].open || tag_of(next) == tag_a ||
           tag_of(next) == tag_b || (previous >= 0 && next[2:0] == previous[2:0])))
      next++;
    if (next >= NUM_FLOWS)
      bench_fail("no closed flow left for the command stream");
    next++;
    return next - 1;
  endfunction

  // Two reads on one lane of lines that are not in a slot. The second waits behind the
  // first, so both reach DRAM one after the other.
  task automatic read_two_slow(int lane, int flow, logic [23:0] first, logic [23:0] second,
                               output hwc_read items[2]);
    read(lane, flow, first);
    read(lane, flow, second);
    while (read_queue[lane].size() != 0 || lane_rd_valid[lane])
      @(posedge clk);
    items[0] = outstanding[lane][outstanding[lane].size() - 2];
    items[1] = outstanding[lane][outstanding[lane].size() - 1];
  endtask

  // The command that leaves the reads goes in 30 cycles after the first of them, and the
  // stream right behind it. The reads must still be waiting as the stream starts, and
  // must then return data.
  task automatic stream_after_held(string name, hwc_read items[2], logic [63:0] leave,
                                   logic [63:0] stream[$]);
    while (cycle < items[0].accept_cycle + 30)
      @(posedge clk);
    command(leave);
    start_measure();
    foreach (stream[i])
      command(stream[i], 1);
    wait_commands();
    if (items[0].answer_cycle >= 0 && items[0].answer_cycle <= commands_first)
      bench_fail($sformatf("read of flow %0d answered at %0d, before the %s stream began at %0d, so none was held",
                           items[0].flow, items[0].answer_cycle, name, commands_first));
    check_stream(name);
    foreach (items[k]) begin
      wait_answer(items[k], 2000);
      if (items[k].answer_cycle < 0)
        bench_fail($sformatf("read of flow %0d offset %h held across the %s stream has no response",
                             items[k].flow, items[k].offset, name));
      else if (items[k].answer_error)
        bench_fail($sformatf("read of flow %0d offset %h accepted before the command ahead of the %s stream answered with an error",
                             items[k].flow, items[k].offset, name));
    end
    model.mem_config.set_speed(8, 30, 6, 24);
    wait_quiet(20);
  endtask

  // Reads that a CLOSE or DETACH leaves waiting for DRAM hold only an OPEN of that flow,
  // an ATTACH of that flow, or a DICT_LOAD of that dictionary's entry. Streams of OPENs,
  // ATTACHes and DICT_LOADs of other flows and entries right behind the CLOSE or DETACH
  // must keep the rate of check_stream, an OPEN of a flow that shares the closed flow's
  // tag included.
  task automatic check_commands_after_held_reads();
    int          flow_x;
    int          flow_y;
    int          flow_z;
    logic [23:0] shared;
    logic [23:0] hashes[4];
    logic [23:0] starts[4];
    logic [5:0]  tag_x;
    logic [5:0]  tag_y;
    int          next;
    int          previous;
    int          opened[$];
    int          twin;
    int          index;
    logic [63:0] stream[$];
    hwc_read     items[2];
    cycle_limit = cycle + 5000;
    flow_x = free_flows(3000, 3);
    flow_y = flow_x + 1;
    flow_z = flow_x + 2;
    tag_x  = tag_of(flow_x);
    tag_y  = tag_of(flow_y);

    // A dictionary of 4,096 lines shared by Y and Z, and one dictionary on each dedupe macro
    shared = free_hash(24'h0000F4);
    command(cmd_dict_load(shared, new_dict_base(), 4096));
    wait_commands();
    starts = '{24'h000201, 24'h000302, 24'h000403, 24'h000100};
    foreach (hashes[i]) begin
      hashes[i] = free_hash(starts[i]);
      command(cmd_dict_load(hashes[i], new_dict_base(), 64));
      wait_commands();
    end
    command(cmd_open(flow_x, new_flow_base(), 4000));
    command(cmd_open(flow_y, new_flow_base(), 4000));
    command(cmd_open(flow_z, new_flow_base(), 4000));
    command(cmd_attach(flow_y, shared));
    command(cmd_attach(flow_z, shared));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow_x, 3999);
    read_line(1, flow_y, 3999);
    read_line(2, flow_z, 3999);
    read(3, flow_z, dict_offset(4095));
    wait_quiet(20);
    model.mem_config.r_gap_percent    = 0;
    model.mem_config.ar_ready_percent = 100;

    // a: OPENs of closed flows behind a CLOSE of X
    next     = 600;
    previous = -1;
    stream.delete();
    for (int i = 0; i < 100; i++) begin
      previous = stream_flow(next, previous, tag_x, tag_y);
      opened.push_back(previous);
      stream.push_back(cmd_open(previous, new_flow_base(), 100));
    end
    model.mem_config.set_speed(300, 300, 6, 24);
    read_two_slow(0, flow_x, own_offset(3999 - 1024), own_offset(3999 - 1033), items);
    stream_after_held("open_after_close", items, cmd_close(flow_x), stream);

    // b: the same with an OPEN of a flow of X's tag in the middle
    command(cmd_open(flow_x, model.flows[flow_x].base, model.flows[flow_x].end_line));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, flow_x, 3999);
    wait_quiet(20);
    stream.delete();
    for (int i = 0; i < 100; i++) begin
      previous = stream_flow(next, previous, tag_x, tag_y);
      stream.push_back(cmd_open(previous, new_flow_base(), 100));
    end
    twin = -1;
    for (int high = 63; high >= 0 && twin < 0; high--) begin
      int candidate;
      candidate = {6'(high), tag_x ^ 6'(high)};
      if (candidate != flow_x && !model.flows[candidate].open &&
          candidate[2:0] != stream[49][50:48] && candidate[2:0] != stream[50][50:48])
        twin = candidate;
    end
    if (twin < 0)
      bench_fail($sformatf("no closed flow with tag %0d", tag_x));
    else
      stream.insert(50, cmd_open(twin, new_flow_base(), 100));
    model.mem_config.set_speed(300, 300, 6, 24);
    read_two_slow(0, flow_x, own_offset(3999 - 1024), own_offset(3999 - 1033), items);
    stream_after_held("open_tag_after_close", items, cmd_close(flow_x), stream);

    // c: ATTACHes of the flows opened in a, to four dictionaries in turn, behind a DETACH of Y
    stream.delete();
    foreach (opened[i])
      stream.push_back(cmd_attach(opened[i], hashes[i % 4]));
    model.mem_config.set_speed(300, 300, 6, 24);
    read_two_slow(1, flow_y, dict_offset(100), dict_offset(109), items);
    stream_after_held("attach_after_detach", items, cmd_detach(flow_y), stream);

    // d: DICT_LOADs of new entries behind a DETACH of Y
    command(cmd_attach(flow_y, shared));
    wait_commands();
    clocks(GUARD_CYCLES);
    stream.delete();
    index    = 'h010;
    previous = -1;
    while (stream.size() < 100 && index < 1024) begin
      if (!model.dicts[index].valid && (previous < 0 || index[1:0] != previous[1:0])) begin
        stream.push_back(cmd_dict_load({14'h0, 10'(index)}, new_dict_base(), 64));
        previous = index;
      end
      index++;
    end
    model.mem_config.set_speed(300, 300, 6, 24);
    read_two_slow(1, flow_y, dict_offset(100), dict_offset(109), items);
    stream_after_held("dict_load_after_detach", items, cmd_detach(flow_y), stream);
    check_counters();
  endtask

  // Each lane reads the tail of its own flow, one line a cycle on a bank of its own, while
  // the command port takes OPENs and then CLOSEs of other flows at one a cycle. The command
  // flows are closed flows chosen at random on the context macros in turn, and one pick in
  // five is made among the flows that share a reading flow's tag. A lane takes one read a
  // cycle, so its reads go in over as many cycles and the last is answered HIT_LATENCY
  // cycles later. The reads may take no longer than that, and the commands no more than
  // check_stream allows.
  task automatic check_reads_beside_commands();
    int          flows[NUM_LANES];
    int          others[$];
    bit          chosen[int];
    int          shared;
    int          reads_per_lane;
    int unsigned line;
    longint      cycles;
    longint      limit;
    logic [31:0] hits;
    cycle_limit    = cycle + 4500;
    reads_per_lane = 400;
    limit          = reads_per_lane + HIT_LATENCY;

    // Eight flows holding slots, their tails filled
    flows[0] = free_flows(3800, NUM_LANES);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flows[lane] = flows[0] + lane;
      command(cmd_open(flows[lane], new_flow_base(), 4096));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int k = 0; k < TAIL; k++)
        read_line(lane, flows[lane], 4095 - k);
    wait_quiet(20);
    check_counters();

    // Command flows, one context macro after another
    shared = 0;
    while (others.size() < reads_per_lane) begin
      int          candidate;
      logic [2:0]  macro;
      logic [5:0]  tag;
      logic [5:0]  high;
      macro = 3'(others.size());
      if (rng.chance(20)) begin
        tag       = tag_of(flows[rng.below(NUM_LANES)]);
        high      = {3'(rng.next()), tag[2:0] ^ macro};
        candidate = {high, tag ^ high};
      end else begin
        candidate = {9'(rng.next()), macro};
      end
      if (model.flows[candidate].open || chosen.exists(candidate))
        continue;
      chosen[candidate] = 1;
      others.push_back(candidate);
      foreach (flows[lane])
        if (tag_of(candidate) == tag_of(flows[lane])) begin
          shared++;
          break;
        end
    end

    for (int round = 0; round < 2; round++) begin
      string name;
      name = round == 0 ? "opens" : "closes";
      start_measure();
      for (int k = 0; k < reads_per_lane; k++)
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          line = 4096 - TAIL + ((k / NUM_BANKS) % SLOT_ROWS) * NUM_BANKS + (lane + k) % NUM_BANKS;
          read(lane, flows[lane], own_offset(line), 0, 1);
        end
      foreach (others[i])
        command(round == 0 ? cmd_open(others[i], new_flow_base(), 100) : cmd_close(others[i]), 1);
      wait_lanes();
      wait_commands();
      cycles = reads_answered - reads_first + 1;
      $display("FIGURE reads_per_cycle_beside_%s %0.3f", name, rate(reads_measured, reads_first, reads_last));
      $display("FIGURE commands_per_cycle_beside_reads_%s %0.3f", name,
               rate(commands_measured, commands_first, commands_last));
      if (cycles > limit)
        bench_fail($sformatf("%0d reads of %0d flows holding slots took %0d cycles beside %0d %s of other flows, %0d of them with a reading flow's tag, limit %0d",
                             reads_measured, NUM_LANES, cycles, others.size(), name, shared, limit));
      check_stream($sformatf("%s_beside_reads", name), 1.05, 0);
      wait_quiet(20);
      reg_read(REG_HITS, hits);
      if (hits != NUM_LANES * reads_per_lane)
        bench_fail($sformatf("HITS %0d after %0d reads of the tails", hits, NUM_LANES * reads_per_lane));
      check_counters();
    end
  endtask

  task automatic test_cmd_lanes();
    int          pinned;
    int          pin_flow;
    logic [23:0] hash;
    model.mem_config.set_speed(8, 30, 6, 24);
    model.mem_config.aw_ready_percent = 100;
    model.mem_config.w_ready_percent  = 100;
    model.mem_config.ar_ready_percent = 100;
    model.mem_config.r_gap_percent    = 0;

    // Every flow detached, so that no dictionary slot is pinned and every slot can be held
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (model.flows[flow].attached)
        command(cmd_detach(flow));
    wait_commands();
    wait_quiet(20);

    // The master keeps at most 16 fills in flight, so above 16 slots the final drop pins
    // dictionary slots and the appends hold the other 16
    pinned   = 0;
    pin_flow = 0;
    if (SHARING && NUM_SLOTS > 16) begin
      pinned   = NUM_SLOTS - 16;
      pin_flow = free_flows(1180, pinned);
      for (int i = 0; i < pinned; i++) begin
        hash = free_hash({14'(i + 1), 10'('h140 + i)});
        command(cmd_dict_load(hash, new_dict_base(), 64));
        command(cmd_open(pin_flow + i, new_flow_base(), 100));
        command(cmd_attach(pin_flow + i, hash));
        wait_commands();
      end
      clocks(GUARD_CYCLES);
      for (int i = 0; i < pinned; i++)
        read(i % NUM_LANES, pin_flow + i, dict_offset(63));
      wait_quiet(20);
    end

    // An append queued behind others at each position of the queue's read pointer
    for (int residue = 0; residue < 4; residue++)
      check_append_queued_before_close(residue, 1238 + 48 * residue, NUM_SLOTS - pinned);
    for (int i = 0; i < pinned; i++)
      command(cmd_close(pin_flow + i));
    wait_commands();
    wait_quiet(20);

    check_commands_after_held_reads();
    check_reads_beside_commands();
    cycle_limit = cycle + 4000;
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Window wrap at 2^19 lines
  // --------------------------------------------------------------------------

  task automatic test_wrap();
    int          flow;
    int          early;
    int          empty;
    int unsigned end_line;
    cycle_limit = 40000;
    flow  = 700;
    early = 701;
    empty = 702;

    // Open near the end of the ring and append across it
    end_line = LINE_MOD - 20;
    command(cmd_open(flow, 17'h0_FFFF, end_line));
    command(cmd_open(early, 17'h0_FFFE, 5));
    command(cmd_open(empty, 17'h0_FFFD, 0));
    wait_commands();
    for (int k = 0; k < TAIL; k++)
      read_line(k % NUM_LANES, flow, end_line - 1 - k);
    wait_lanes();
    for (int k = 0; k < 60; k++)
      append(k % NUM_LANES, flow, rng.line());
    wait_lanes();
    clocks(600);
    end_line = model.flows[flow].end_line;
    for (int k = 0; k < TAIL + 40; k++)
      read_line(k % NUM_LANES, flow, end_line - 1 - k);
    for (int k = 0; k < 4; k++) begin
      read_line(k, flow, end_line + k);
      read_line(4 + k, flow, end_line - RETAIN - 1 + k);
    end
    wait_lanes();

    // Window that began just after the wrap: its tail reaches back across it
    for (int k = 0; k < TAIL + 8; k++)
      read_line(k % NUM_LANES, early, 4 - k);
    for (int k = 0; k < 4; k++)
      read_line(k, early, 5 + k);
    read_line(4, early, 5 - RETAIN);
    read_line(5, early, 4 - RETAIN);
    wait_lanes();

    // Oldest retained lines of flows that hold no slot
    command(cmd_open(703, new_flow_base(), 20));
    command(cmd_open(704, new_flow_base(), 20));
    command(cmd_open(705, new_flow_base(), 20));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, 703, 20 - RETAIN + 1);
    read_line(1, 704, 20 - RETAIN);
    read_line(2, 705, 19 - RETAIN);
    wait_lanes();

    // Empty window
    read_line(0, empty, 0);
    read_line(1, empty, LINE_MASK);
    wait_lanes();
    for (int k = 0; k < 10; k++)
      append(k % NUM_LANES, empty, rng.line());
    wait_lanes();
    clocks(600);
    for (int k = 0; k < 12; k++)
      read_line(k % NUM_LANES, empty, k);
    wait_lanes();

    // Evict and refill across the wrap
    pool.delete();
    for (int i = 0; i < NUM_SLOTS + 2; i++) begin
      pool.push_back(720 + i);
      command(cmd_open(720 + i, new_flow_base(), 300));
    end
    wait_commands();
    foreach (pool[i])
      read_line(i % NUM_LANES, pool[i], 299);
    wait_lanes();
    for (int k = 0; k < TAIL + 40; k++)
      read_line(k % NUM_LANES, flow, end_line - 1 - k);
    for (int k = 0; k < TAIL + 8; k++)
      read_line(k % NUM_LANES, early, 4 - k);
    wait_lanes();
    pool.push_back(flow);
    pool.push_back(early);
    pool.push_back(empty);
    final_checks();
    check_tables();
  endtask

  // --------------------------------------------------------------------------
  // Commands and their error codes
  // --------------------------------------------------------------------------

  task automatic expect_command(logic [63:0] data, int unsigned codes);
    command(data);
    wait_commands();
    if (last_command_codes != codes)
      bench_fail($sformatf("bench model gives codes %b for command %h, test expects %b",
                           last_command_codes, data, codes));
    check_err_code();
  endtask

  task automatic read_dictionary(int flow, int unsigned length);
    for (int k = 0; k < 24; k++)
      read(k % NUM_LANES, flow, dict_offset(k < 12 ? k * 5 : length - 1 - k));
    read(0, flow, dict_offset(length));
    read(1, flow, dict_offset(length + 1));
    read(2, flow, {1'b1, 7'h01, 12'h000, 4'h0});
    read(3, flow, {1'b1, 7'h40, 12'h001, 4'h0});
    wait_lanes();
  endtask

  // Dictionaries on every dedupe macro, with bases that set almost every address bit. The
  // slow path reads each entry to find the dictionary's lines.
  task automatic check_dictionary_bases();
    logic [23:0] hash;
    for (int m = 0; m < 4; m++) begin
      hash = {14'(400 + m), 8'(70 + m), 2'(m)};
      command(cmd_dict_load(hash, 24'hFF_FFFF - 24'(m) * 24'h01_0101, 300 + m));
      command(cmd_open(700 + m, new_flow_base(), 20));
      command(cmd_attach(700 + m, hash));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int m = 0; m < 4; m++)
      read_dictionary(700 + m, 300 + m);
  endtask

  // Slow reads of a flow in the upper half of a context row while commands, and then the
  // table window, rewrite the lower half. A context read of the miss handler granted as
  // such a write lands must take the other half of the row from that write.
  task automatic check_context_row_sharing();
    int          upper;
    int          lower;
    logic [23:0] hash;
    logic [63:0] word;
    upper = 12'h2E8;
    lower = 12'h2E0;
    hash  = {14'(410), 10'h1F3};
    command(cmd_dict_load(hash, new_dict_base(), 40));
    command(cmd_open(upper, new_flow_base(), 9000));
    for (int i = 0; i < 4; i++)
      command(cmd_open(lower + i, new_flow_base(), 300));
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 96; k++)
      read_line(k % NUM_LANES, upper, 9000 - 1 - TAIL - 13 * k);
    for (int k = 0; k < 48; k++)
      for (int i = 0; i < 4; i++)
        command(k % 2 ? cmd_detach(lower + i) : cmd_attach(lower + i, hash));
    wait_commands();
    wait_lanes();

    // Each TBL_CTRL write stores the same word again
    word = {1'b1, 1'b0, 10'h0, 1'b0, 5'h0, 19'd300, 17'(new_flow_base()), 10'h0};
    table_write(0, lower, word);
    for (int k = 0; k < 256; k++)
      read_line(k % NUM_LANES, upper, 9000 - 1 - TAIL - 7 * k);
    for (int k = 0; k < 40; k++)
      reg_write(REG_TBL_CTRL, 32'h2);
    wait_lanes();
    check_context(upper);
    for (int i = 0; i < 4; i++)
      check_context(lower + i);
    check_dedupe(hash[9:0]);
  endtask

  task automatic test_commands();
    int          flows[8];
    logic [23:0] hash_a;
    logic [23:0] hash_b;
    logic [23:0] hash_c;
    logic [23:0] hash_alias;
    int unsigned base_a;
    int unsigned base_reopen;
    logic [63:0] word;
    logic [63:0] first_error;
    logic [23:0] held[4];
    cycle_limit = 60000;
    for (int i = 0; i < 8; i++)
      flows[i] = 500 + i;
    hash_a     = {14'h0AAA, 10'h155};
    hash_alias = {14'h1555, 10'h155};
    hash_b     = {14'h0BBB, 10'h0B6};
    hash_c     = {14'h0CCC, 10'h0CF};
    base_a     = new_dict_base();

    // Opcodes out of range
    expect_command({4'd7, 60'h123_4567_89AB_CDEF}, ERR_OPCODE);
    expect_command({4'd15, 60'h0}, ERR_OPCODE);
    expect_command({CMD_NOP, 60'hFFF_FFFF_FFFF_FFFF}, 0);

    // Closed flow
    expect_command(cmd_close(flows[0]), ERR_CLOSED);
    expect_command(cmd_detach(flows[0]), ERR_CLOSED);
    expect_command(cmd_dict_load(hash_a, base_a, 200), 0);
    expect_command(cmd_attach(flows[0], hash_a), ERR_CLOSED);
    check_context(flows[0]);
    check_dedupe(hash_a[9:0]);

    // Open, open again
    expect_command(cmd_open(flows[1], new_flow_base(), 300), 0);
    expect_command(cmd_open(flows[1], new_flow_base(), 5), ERR_OPENED);
    check_context(flows[1]);

    // Missing dictionary, alias of another tag in the same entry
    expect_command(cmd_attach(flows[1], hash_b), ERR_NO_DICT);
    expect_command(cmd_dict_drop(hash_b), ERR_NO_DICT);
    expect_command(cmd_attach(flows[1], hash_alias), ERR_NO_DICT);
    expect_command(cmd_dict_drop(hash_alias), ERR_NO_DICT);

    // Attach and detach rules
    expect_command(cmd_detach(flows[1]), ERR_DETACHED);
    expect_command(cmd_attach(flows[1], hash_a), 0);
    expect_command(cmd_attach(flows[1], hash_a), ERR_ATTACHED);
    check_context(flows[1]);
    check_dedupe(hash_a[9:0]);

    // Entry in use, or holding another tag
    expect_command(cmd_dict_load(hash_a, new_dict_base(), 50), ERR_DICT_BUSY);
    expect_command(cmd_dict_drop(hash_a), ERR_DICT_BUSY);
    expect_command(cmd_dict_load(hash_alias, new_dict_base(), 50), ERR_DICT_BUSY);
    check_dedupe(hash_a[9:0]);

    // Reference count full, set through the table window
    expect_command(cmd_dict_load(hash_c, new_dict_base(), 4096), 0);
    expect_command(cmd_open(flows[2], new_flow_base(), 10), 0);
    word = model.dict_word(hash_c[9:0]);
    word[11:0] = 12'hFFF;
    table_write(1, hash_c[9:0], word);
    check_dedupe(hash_c[9:0]);
    expect_command(cmd_attach(flows[2], hash_c), ERR_REFS_FULL);
    word[11:0] = 12'h000;
    table_write(1, hash_c[9:0], word);
    expect_command(cmd_attach(flows[2], hash_c), 0);
    check_dedupe(hash_c[9:0]);
    read_dictionary(flows[2], 4096);

    // Rejected commands leave the entries of every dedupe macro as they were
    for (int m = 0; m < 4; m++) begin
      held[m] = {14'(200 + m), 8'(40 + m), 2'(m)};
      command(cmd_dict_load(held[m], new_dict_base(), 64 + m));
      command(cmd_open(520 + m, new_flow_base(), 30));
      command(cmd_attach(520 + m, held[m]));
      command(cmd_open(540 + m, new_flow_base(), 30));
    end
    wait_commands();
    for (int m = 0; m < 4; m++) begin
      expect_command(cmd_dict_load(held[m], new_dict_base(), 9), ERR_DICT_BUSY);
      expect_command(cmd_dict_drop(held[m]), ERR_DICT_BUSY);
      expect_command(cmd_dict_load({~held[m][23:10], held[m][9:0]}, new_dict_base(), 9), ERR_DICT_BUSY);
      expect_command(cmd_attach(520 + m, held[m]), ERR_ATTACHED);
      expect_command(cmd_attach(530 + m, held[m]), ERR_CLOSED);
      expect_command(cmd_attach(520 + m, {~held[m][23:10], held[m][9:0]}), ERR_ATTACHED | ERR_NO_DICT);
      check_dedupe(held[m][9:0]);
      word = model.dict_word(held[m][9:0]);
      word[11:0] = 12'hFFF;
      table_write(1, held[m][9:0], word);
      expect_command(cmd_attach(540 + m, held[m]), ERR_REFS_FULL);
      word[11:0] = 12'h001;
      table_write(1, held[m][9:0], word);
      check_dedupe(held[m][9:0]);
      check_context(540 + m);
    end

    // A command that only reads a dedupe macro, right after one that wrote another entry of it
    for (int m = 0; m < 4; m++) begin
      logic [23:0] empty;
      empty = {14'(210 + m), 8'(50 + m), 2'(m)};
      command(cmd_detach(520 + m));
      command(cmd_attach(550 + m, empty));
      command(cmd_attach(520 + m, held[m]));
      command(cmd_dict_drop(empty));
      command(cmd_close(540 + m));
      command(cmd_dict_drop(empty));
      wait_commands();
      check_err_code();
      check_dedupe(held[m][9:0]);
      check_dedupe(empty[9:0]);
    end

    // A rejected command right after a write of the same context must keep the written word
    for (int i = 0; i < 8; i++) begin
      int unsigned base;
      base = i % 2 ? 17'h0_4000 + i : 17'h0_3FFF - i;
      command(cmd_open(580 + i, base, 300 + i));
      command(cmd_open(580 + i, 17'h0_1FFFF, 0));
      command(cmd_detach(580 + i));
      command(cmd_attach(580 + i, held[i % 4]));
      command(cmd_attach(580 + i, held[i % 4]));
    end
    wait_commands();
    check_err_code();
    clocks(GUARD_CYCLES);
    for (int i = 0; i < 8; i++) begin
      check_context(580 + i);
      for (int k = 0; k < 8; k++)
        read_line(k, 580 + i, 299 + i - 29 * k);
    end
    wait_lanes();

    // Back-to-back commands on one entry carry the whole context word to the next
    for (int i = 0; i < 8; i++) begin
      int unsigned base;
      base = 17'h0_4000 + (i % 2 ? 17'h0_2AAA : 17'h0_1555) + i;
      command(cmd_open(560 + i, base, 500));
      command(cmd_attach(560 + i, held[i % 4]));
      command(cmd_detach(560 + i));
      command(cmd_attach(560 + i, held[(i + 1) % 4]));
    end
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int i = 0; i < 8; i++) begin
      check_context(560 + i);
      for (int k = 0; k < 8; k++)
        read_line(k, 560 + i, 499 - 37 * k);
      read(i, 560 + i, dict_offset(i));
    end
    wait_lanes();

    // Dictionary lines that fall inside the flow's own tail must not hit it
    command(cmd_open(570, new_flow_base(), 64));
    command(cmd_attach(570, hash_c));
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 64; k++)
      read_line(k % NUM_LANES, 570, 63 - k);
    wait_lanes();
    for (int k = 0; k < 64; k++) begin
      read(k % NUM_LANES, 570, dict_offset(k));
      read((k + 3) % NUM_LANES, 570, own_offset(k));
    end
    wait_lanes();

    // A malformed dictionary read right behind a hit on the same lane: its error waits
    // until the hit has been answered
    for (int k = 0; k < 16; k++) begin
      read(k % NUM_LANES, 570, own_offset(63 - k));
      read(k % NUM_LANES, 570, {1'b1, 7'(1 + k), 12'h000, 4'h0});
    end
    wait_lanes();

    // Dereferences while slow dictionary reads keep the dedupe table busy
    for (int j = 0; j < 64; j++)
      command(cmd_open(600 + j, new_flow_base(), 10));
    wait_commands();
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 60; k++)
      for (int lane = 0; lane < NUM_LANES; lane++)
        read(lane, 520 + (k + lane) % 4, dict_offset(70 + k));
    for (int j = 0; j < 64; j++)
      command(cmd_attach(600 + j, held[j % 4]));
    for (int j = 0; j < 64; j++)
      command(j % 3 == 0 ? cmd_close(600 + j) : cmd_detach(600 + j));
    wait_commands();
    wait_lanes();
    for (int m = 0; m < 4; m++)
      check_dedupe(held[m][9:0]);

    // Dereferences right behind attaches to the same dictionary, back to back
    for (int j = 0; j < 8; j++)
      command(cmd_open(680 + j, new_flow_base(), 10));
    for (int j = 0; j < 4; j++)
      command(cmd_attach(680 + j, held[1]));
    wait_commands();
    for (int j = 0; j < 4; j++) begin
      command(cmd_attach(684 + j, held[1]));
      command(cmd_detach(680 + j));
    end
    for (int j = 0; j < 4; j++) begin
      command(j % 2 ? cmd_close(684 + j) : cmd_detach(684 + j));
      command(cmd_attach(680 + j, held[1]));
    end
    wait_commands();
    check_err_code();
    check_dedupe(held[1][9:0]);
    for (int j = 0; j < 8; j++)
      check_context(680 + j);

    // Only the first error is captured until ERR_CODE is written
    command(cmd_close(flows[7]));
    command(cmd_open(flows[1], 0, 0));
    first_error = cmd_close(flows[7]);
    wait_commands();
    if (model.err_cmd != first_error)
      bench_fail("bench model captured the wrong command");
    check_err_code();

    // Back-to-back commands on one context macro and one dedupe macro
    command(cmd_open(flows[3], new_flow_base(), 77));
    command(cmd_attach(flows[3], hash_a));
    command(cmd_detach(flows[3]));
    command(cmd_attach(flows[3], hash_c));
    command(cmd_close(flows[3]));
    command(cmd_open(flows[3], new_flow_base(), 99));
    command(cmd_attach(flows[3], hash_a));
    command(cmd_dict_load(hash_b, new_dict_base(), 64));
    command(cmd_dict_drop(hash_b));
    command(cmd_dict_load(hash_b, new_dict_base(), 32));
    command(cmd_attach(flows[4], hash_b));
    wait_commands();
    check_err_code();
    for (int i = 0; i < 8; i++)
      check_context(flows[i]);
    check_dedupe(hash_a[9:0]);
    check_dedupe(hash_b[9:0]);
    check_dedupe(hash_c[9:0]);
    read_dictionary(flows[1], 200);
    read_dictionary(flows[3], 200);

    // Close and reopen, then read the spilled lines back
    base_reopen = new_flow_base();
    expect_command(cmd_open(flows[5], base_reopen, 100), 0);
    for (int k = 0; k < 40; k++)
      append(k % NUM_LANES, flows[5], rng.line());
    wait_quiet(600);
    for (int k = 0; k < TAIL; k++)
      read_line(k % NUM_LANES, flows[5], 139 - k);
    wait_lanes();
    expect_command(cmd_close(flows[5]), 0);
    clocks(GUARD_CYCLES);
    read_line(0, flows[5], 120);
    read(1, flows[5], dict_offset(0));
    append(2, flows[5], rng.line());
    wait_quiet();
    check_context(flows[5]);
    expect_command(cmd_open(flows[5], base_reopen, 140), 0);
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 140; k++)
      read_line(k % NUM_LANES, flows[5], 139 - k);
    wait_lanes();
    expect_command(cmd_close(flows[5]), 0);
    expect_command(cmd_open(flows[5], base_reopen, 120), 0);
    clocks(GUARD_CYCLES);
    for (int k = 0; k < 30; k++)
      read_line(k % NUM_LANES, flows[5], 130 - k);
    wait_lanes();

    // Reload a dictionary entry once its references are gone
    read_dictionary(flows[1], 200);
    read_dictionary(flows[3], 200);
    expect_command(cmd_close(flows[3]), 0);
    expect_command(cmd_detach(flows[1]), 0);
    check_dedupe(hash_a[9:0]);
    expect_command(cmd_dict_load(hash_alias, new_dict_base(), 80), ERR_DICT_BUSY);
    expect_command(cmd_dict_load(hash_a, new_dict_base(), 150), 0);
    expect_command(cmd_open(flows[6], new_flow_base(), 10), 0);
    expect_command(cmd_attach(flows[6], hash_a), 0);
    clocks(GUARD_CYCLES);
    read_dictionary(flows[6], 150);
    expect_command(cmd_detach(flows[6]), 0);
    expect_command(cmd_dict_drop(hash_a), 0);
    expect_command(cmd_attach(flows[6], hash_a), ERR_NO_DICT);
    expect_command(cmd_dict_load(hash_alias, new_dict_base(), 1), 0);
    expect_command(cmd_attach(flows[6], hash_alias), 0);
    clocks(GUARD_CYCLES);
    read_dictionary(flows[6], 1);
    check_dedupe(hash_a[9:0]);

    check_dictionary_bases();
    check_context_row_sharing();

    // Reads of detached and closed flows
    read_dictionary(flows[1], 200);
    read_line(0, flows[0], 0);
    read(1, flows[0], dict_offset(0));
    wait_lanes();

    pool.delete();
    for (int i = 0; i < 8; i++)
      pool.push_back(flows[i]);
    final_checks();
    check_tables();
    check_dedupe(hash_c[9:0]);
  endtask

  // --------------------------------------------------------------------------
  // AXI4 error responses
  // --------------------------------------------------------------------------

  // Every write and every read beat fails while a flow with a slot spills at one line a
  // cycle and sixteen cold flows fetch their fills, so write and read errors arrive in the
  // same cycles several cycles running. Each one must count in AXI_ERRORS.
  task automatic check_error_count();
    int          spill_flow;
    int          first;
    int unsigned write_errors;
    int unsigned read_errors;
    int unsigned pairs;
    logic [31:0] counted;
    spill_flow = 840;
    first      = 850;
    command(cmd_open(spill_flow, new_flow_base(), 64));
    for (int i = 0; i < 16; i++)
      command(cmd_open(first + i, new_flow_base(), 300));
    wait_commands();
    clocks(GUARD_CYCLES);
    read_line(0, spill_flow, 63);
    wait_quiet(20);
    clear_counters();
    clear_irq();
    write_errors = mem.write_errors;
    read_errors  = mem.read_errors;
    pairs        = error_pairs_running;

    model.mem_config.fail_all      = 1;
    model.mem_config.r_gap_percent = 0;
    for (int i = 0; i < 16; i++)
      read_line(i % NUM_LANES, first + i, 299);
    clocks(20);
    for (int k = 0; k < 96; k++)
      append(k % NUM_LANES, spill_flow, rng.line());
    wait_quiet(100);
    model.mem_config.fail_all      = 0;
    model.mem_config.r_gap_percent = 10;

    write_errors = mem.write_errors - write_errors;
    read_errors  = mem.read_errors - read_errors;
    if (error_pairs_running == pairs)
      bench_fail("no write and read errors answered together in two cycles running");
    reg_read(REG_AXI_ERRORS, counted);
    if (counted != write_errors + read_errors)
      bench_fail($sformatf("AXI_ERRORS %0d after %0d write errors and %0d read error beats, expected %0d",
                           counted, write_errors, read_errors, write_errors + read_errors));
    check_axi_error_addr();
    clear_counters();
    clear_irq();
  endtask

  task automatic test_axi_error();
    int          write_flow;
    int          read_flow;
    int          dict_flow;
    int          stale_flow;
    int unsigned stale_base;
    int unsigned stale_end;
    int unsigned read_errors;
    int unsigned write_base;
    int unsigned read_base;
    int unsigned bad_dict;
    logic [23:0] hash;
    cycle_limit = 50000;
    write_flow = 800;
    read_flow  = 801;
    dict_flow  = 802;
    write_base = new_flow_base();
    read_base  = new_flow_base();
    bad_dict   = new_dict_base();
    hash       = {14'h0123, 10'h2A1};
    model.mem_config.bad_write_flow[write_base] = 1;
    model.mem_config.bad_read_flow[read_base]   = 1;
    model.mem_config.bad_read_dict[bad_dict]    = 1;

    // A failed spill is the first error
    command(cmd_open(write_flow, write_base, 40));
    command(cmd_open(read_flow, read_base, 500));
    command(cmd_open(dict_flow, new_flow_base(), 20));
    command(cmd_dict_load(hash, bad_dict, 100));
    command(cmd_attach(dict_flow, hash));
    wait_commands();
    append(0, write_flow, rng.line());
    wait_quiet(100);
    if (mem.error_log.size() != 1 || !mem.error_log[0][AXI_ADDR_W])
      bench_fail("the failed spill did not give exactly one write error");
    check_axi_error_addr();
    reg_write(REG_CTRL, CTRL_RESET | 32'h0001_0000);
    check_irq();
    clear_irq();
    check_irq();
    check_counters();

    // Failed fills and refetches
    for (int k = 0; k < 3 * TAIL; k++)
      read_line(k % NUM_LANES, read_flow, 499 - k % (TAIL + 40), k % 5);
    wait_lanes();
    for (int k = 0; k < 20; k++)
      append(k % 4, read_flow, rng.line());
    for (int k = 0; k < 20; k++)
      read_line(4 + k % 4, read_flow, 500 + k, 2);
    wait_lanes();
    clocks(600);
    for (int k = 0; k < TAIL; k++)
      read_line(k % NUM_LANES, read_flow, 519 - k);
    wait_lanes();

    // Failed dictionary reads, and good writes to the failing write window
    read_dictionary(dict_flow, 100);
    for (int k = 0; k < 16; k++)
      append(k % NUM_LANES, write_flow, rng.line());
    wait_lanes();
    for (int k = 0; k < 60; k++)
      read_line(k % NUM_LANES, write_flow, 56 - k);
    wait_lanes();
    final_checks();
    clear_irq();

    // Slow reads classified while the slot's end is ahead of the context's. The fill fails
    // on its first burst, after appends have moved the slot's end, and the slot stays
    // closing until the last burst is in. Reads in that time all take the slow path.
    stale_flow = 803;
    stale_base = new_flow_base();
    stale_end  = 1000;
    model.mem_config.bad_fill[flow_line_addr(stale_base, stale_end - TAIL)] = 1;
    command(cmd_open(stale_flow, stale_base, stale_end));
    wait_commands();
    clocks(GUARD_CYCLES);
    model.mem_config.fill_delay    = 100;
    model.mem_config.r_gap_percent = 85;
    model.error_window = 48;
    read_errors = mem.read_errors;
    read_line(0, stale_flow, stale_end - 1);
    clocks(30);
    for (int k = 0; k < 4; k++)
      append(1, stale_flow, rng.line());
    while (mem.read_errors == read_errors)
      @(posedge clk);
    for (int round = 0; round < 3; round++) begin
      read_line(2, stale_flow, stale_end + 3, 8);
      read_line(3, stale_flow, stale_end, 8);
      read_line(4, stale_flow, stale_end + 3 - RETAIN, 8);
      read_line(5, stale_flow, stale_end + 4 - RETAIN, 8);
      read_line(6, stale_flow, stale_end - 1, 8);
      read_line(7, stale_flow, stale_end - 60, 8);
    end
    wait_lanes();
    wait_quiet(100);
    model.mem_config.fill_delay    = 0;
    model.mem_config.r_gap_percent = 10;
    check_context(stale_flow);
    for (int k = 0; k < 8; k++)
      read_line(k, stale_flow, stale_end + 3 - k);
    read_line(0, stale_flow, stale_end + 3 - RETAIN);
    wait_lanes();
    model.error_window = 512;
    final_checks();
    clear_irq();

    // A failed refetch and a failed spill answered in one cycle, then another failed spill
    // in the next, while the first of the pair still waits to be reported
    model.mem_config.errors_together = 1;
    model.mem_config.set_speed(150, 150, 6, 24);
    read_line(0, read_flow, 499);
    clocks(30);
    append(1, write_flow, rng.line());
    append(2, write_flow, rng.line());
    wait_quiet(100);
    model.mem_config.errors_together = 0;
    model.mem_config.set_speed(8, 30, 6, 24);
    final_checks();
    clear_irq();

    check_error_count();

    // Mixed traffic with the failing windows in the pool
    load_hashes(3);
    open_pool(NUM_SLOTS, 820);
    pool.push_back(write_flow);
    pool.push_back(read_flow);
    pool.push_back(dict_flow);
    read_percent    = 60;
    append_percent  = 15;
    command_percent = 0;
    run_traffic(3000);
    final_checks();

    check_axi_error_addr();
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  // The memory stops taking requests for a while, so that AXI4 valids are high when the
  // reset asserts.
  task automatic hold_axi();
    model.mem_config.aw_ready_percent = 0;
    model.mem_config.w_ready_percent  = 0;
    model.mem_config.ar_ready_percent = 0;
    clocks(40);
  endtask

  task automatic release_axi();
    model.mem_config.aw_ready_percent = 80;
    model.mem_config.w_ready_percent  = 80;
    model.mem_config.ar_ready_percent = 80;
  endtask

  task automatic check_cleared(int flow);
    logic [63:0] word;
    table_read(0, flow, word);
    if (word != 0)
      bench_fail($sformatf("context %0d reads %h after the clearing walk", flow, word));
  endtask

  task automatic test_reset_core();
    int          id;
    int          old_pool[$];
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          probe_flow;
    int          probe_append;
    int          probe_open;
    cycle_limit = 60000;
    for (int i = 0; i < 16; i++)
      dead_pool.push_back(4000 + i);
    load_hashes(4);
    open_pool(NUM_SLOTS + 8, 900);
    attach_some(40);

    // Traffic, then a core reset with a register write in flight
    read_percent    = 70;
    append_percent  = 25;
    command_percent = 5;
    traffic_on = 1;
    clocks(2500);
    hold_axi();
    id = ahb.submit(1, REG_TBL_INDEX, 32'h0000_0123, 3'd2, 1);
    while (!ahb.data_busy)
      @(posedge hclk);
    traffic_on = 0;
    #(0.4ns);
    rst_n = 0;
    begin
      ahb_result_t result;
      ahb.wait_result(id, result);
      if (!result.error)
        bench_fail("register write in flight at core reset got OKAY");
    end

    release_axi();

    // Accesses while the core is in reset
    reg_error(0, REG_CTRL);
    reg_error(1, REG_TBL_DATA_LO);
    clocks(30);

    // Requests waiting at release: a read, an append, a command, and a register read
    old_pool     = pool;
    probe_flow   = pool[0];
    probe_append = pool[1];
    probe_open   = pool[2];
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      read_queue[lane].delete();
      append_queue[lane].delete();
    end
    command_queue.delete();
    clocks(2);
    read_line(0, probe_flow, 0);
    append(1, probe_append, rng.line());
    command(cmd_open(probe_open, new_flow_base(), 50));
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1;

    // Register accesses from the release on: ERROR until the front end sees the core out of
    // reset, then served while the walk still runs.
    ahb.access(0, REG_STATUS, '0, 3'd2, data, error, abandoned);
    if (abandoned || (!error && data != 32'h1))
      bench_fail($sformatf("STATUS read at core reset release: %h error %0d", data, error));
    repeat (12)
      @(posedge hclk);
    ahb.access(0, REG_STATUS, '0, 3'd2, data, error, abandoned);
    if (error || abandoned || data != 32'h1)
      bench_fail($sformatf("STATUS read during the clearing walk: %h error %0d abandoned %0d",
                           data, error, abandoned));
    wait_quiet();
    check_counters();
    check_err_code();
    reg_expect(REG_TBL_INDEX, 0);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_STATUS, 0);
    foreach (old_pool[i])
      if (old_pool[i] != probe_open)
        check_cleared(old_pool[i]);
    foreach (hash_pool[i])
      check_dedupe(hash_pool[i][9:0]);
    pool = old_pool;
    check_tables();

    // Short core reset while a register write crosses: the request is still high when the
    // core leaves reset, so it must be answered with an error and have no effect.
    begin
      ahb_result_t result;
      id = ahb.submit(1, REG_TBL_INDEX, 32'h0000_0456, 3'd2, 1);
      while (!ahb.data_busy)
        @(posedge hclk);
      @(posedge clk);
      #(0.2ns);
      rst_n = 0;
      clocks(3);
      #(0.3ns);
      rst_n = 1;
      ahb.wait_result(id, result);
      if (!result.error)
        bench_fail("register write across a short core reset got OKAY");
      wait_walk();
      repeat (12)
        @(posedge hclk);
      reg_expect(REG_TBL_INDEX, 0);
    end

    // Reopen and run again, then reset with slow writes and reads in flight
    load_hashes(4);
    open_pool(NUM_SLOTS + 8, 1000);
    attach_some(40);
    model.mem_config.set_speed(50, 200, 200, 400);
    traffic_on = 1;
    clocks(2500);
    traffic_on = 0;
    hold_axi();
    core_reset(25);
    release_axi();
    wait_walk();
    model.mem_config.set_speed(8, 30, 6, 24);
    foreach (pool[i])
      check_cleared(pool[i]);
    open_pool(NUM_SLOTS + 8, 1100);
    load_hashes(4);
    attach_some(40);
    run_traffic(2500);
    final_checks();
    check_tables();
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset during register accesses
  // --------------------------------------------------------------------------

  // Transfers whose address phase is driven at the first edge after a fabric reset ends:
  // a write and a read after a long reset, then a write after a pulse shorter than an
  // hclk cycle that abandons a read in flight.
  task automatic check_first_edge_access();
    ahb_result_t result;
    logic [31:0] data;
    logic [31:0] expected;
    int          id;
    int          abandoned_id;
    string       access;
    string       reset;
    abandoned_id = -1;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_TBL_DATA_HI, 32'h1111_0000);
      if (round < 2) begin
        @(negedge hclk);
        hresetn = 0;
        repeat (4)
          @(posedge hclk);
      end else begin
        abandoned_id = ahb.submit(0, REG_ID, '0, 3'd2, 1);
        while (!ahb.data_busy)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 0;
        @(posedge hclk);
      end
      #(0.4ns);
      hresetn = 1;
      if (abandoned_id >= 0)
        ahb.wait_result(abandoned_id, result);

      // Queued before the next edge, so that the master drives its address phase there
      if (round == 1)
        id = ahb.submit(0, REG_ID, '0, 3'd2, 1);
      else
        id = ahb.submit(1, REG_TBL_DATA_HI, 32'h5A5A_0000 + round, 3'd2, 1);
      ahb.wait_result(id, result);
      expected = round == 1 ? {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING} : 32'h5A5A_0000 + round;
      if (round != 1)
        reg_read(REG_TBL_DATA_HI, data);
      else
        data = result.rdata;
      access = round == 1 ? "read of ID" : "write of TBL_DATA_HI";
      reset  = round == 2 ? "a fabric reset pulse" : "a fabric reset";
      if (result.error || result.abandoned || data != expected)
        bench_fail($sformatf("%s at the first edge after %s: error %0d abandoned %0d, reads %h, expected %h",
                             access, reset, result.error, result.abandoned, data, expected));
    end
  endtask

  // Fabric resets swept across a write of IRQ_STATUS, with hclk faster and then slower than
  // clk. The core must take the whole write or none of it, and no other register may
  // change. Both status bits are set before each write, so a partial write shows.
  task automatic check_reset_during_write();
    real         halves[2];
    real         steps[2];
    int          bad_flow;
    int unsigned bad_base;
    int          id;
    int          tries;
    ahb_result_t result;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] held_values[4];
    logic [7:0]  held_regs[4];
    int          taken;
    halves    = '{0.15, 0.55};
    steps     = '{0.083, 0.17};
    held_regs = '{REG_CTRL, REG_TBL_INDEX, REG_TBL_DATA_LO, REG_TBL_DATA_HI};
    held_values = '{32'h0000_0A01, 32'h0001_0123, 32'hCAFE_F00D, 32'h1234_5678};
    bad_flow = 1290;
    bad_base = new_flow_base();
    model.mem_config.bad_write_flow[bad_base] = 1;
    command(cmd_open(bad_flow, bad_base, 0));
    wait_commands();
    foreach (held_regs[i])
      reg_write(held_regs[i], held_values[i]);

    foreach (halves[ratio]) begin
      @(posedge hclk);
      hclk_half_ns = halves[ratio];
      taken = 0;
      for (int offset = 0; offset < 40; offset++) begin
        // Both status bits set: a rejected command and a failed spill
        reg_read(REG_IRQ_STATUS, status);
        if (!status[1])
          command({4'd9, 60'h0});
        if (!status[0])
          append(offset % NUM_LANES, bad_flow, rng.line());
        tries = 0;
        while (status != 32'h3 && tries < 50) begin
          clocks(20);
          reg_read(REG_IRQ_STATUS, status);
          tries++;
        end
        if (status != 32'h3)
          bench_fail($sformatf("IRQ_STATUS %h after a rejected command and a failed spill, expected 3",
                               status));

        // Reset asserted a swept time after the data phase starts
        id = ahb.submit(1, REG_IRQ_STATUS, 32'h3, 3'd2, 1);
        while (!ahb.data_busy)
          @(posedge hclk);
        #(steps[ratio] * offset * 1ns);
        hresetn = 0;
        repeat (3)
          @(posedge hclk);
        #(hclk_half_ns * 0.5 * 1ns);
        hresetn = 1;
        ahb.wait_result(id, result);
        repeat (4)
          @(posedge hclk);
        clocks(10);

        reg_read(REG_IRQ_STATUS, status);
        if (status == 32'h0) begin
          irq_axi_base  = mem.read_errors + mem.write_errors;
          model.irq_cmd = 0;
          taken++;
        end
        if (status != 32'h3 && status != 32'h0)
          bench_fail($sformatf("IRQ_STATUS %h after a fabric reset %0.2f ns into its write at hclk period %0.2f ns, expected 3 or 0",
                               status, steps[ratio] * offset, 2 * hclk_half_ns));
        foreach (held_regs[i]) begin
          reg_read(held_regs[i], data);
          if (data != held_values[i]) begin
            bench_fail($sformatf("register %h reads %h after a fabric reset %0.2f ns into a write of IRQ_STATUS at hclk period %0.2f ns, expected %h",
                                 held_regs[i], data, steps[ratio] * offset, 2 * hclk_half_ns,
                                 held_values[i]));
            reg_write(held_regs[i], held_values[i]);
          end
        end
      end

      // The sweep must reach both sides of the point at which the core takes the write
      if (taken == 0 || taken == 40)
        bench_fail($sformatf("fabric resets at hclk period %0.2f ns: %0d of 40 writes taken, so the sweep missed the crossing",
                             2 * hclk_half_ns, taken));
    end

    // A last failed spill after the clear, so that AXI_ERR_ADDR holds a known error
    @(posedge hclk);
    hclk_half_ns = 1.25;
    wait_quiet(50);
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_TBL_INDEX, 32'h0);
    clear_irq();
    append(0, bad_flow, rng.line());
    wait_quiet(50);
  endtask

  task automatic test_reset_fabric();
    int          id;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous;
    bit          error;
    bit          abandoned;
    cycle_limit = 40000;
    for (int i = 0; i < 16; i++)
      dead_pool.push_back(4000 + i);
    load_hashes(4);
    open_pool(NUM_SLOTS, 1200);
    attach_some(40);
    read_percent    = 60;
    append_percent  = 15;
    command_percent = 3;
    traffic_on = 1;

    // Interrupt raised before the reset must fall during it and return after
    command({4'd9, 60'h0});
    reg_write(REG_CTRL, CTRL_RESET | 32'h0002_0000);
    repeat (20)
      @(posedge hclk);
    if (!ahb_irq)
      bench_fail("ahb_irq low after a command error with IRQ_CMD_EN set");

    // Reset with no access in flight, then an access at the first edge
    reg_write(REG_TBL_DATA_LO, 32'h0BAD_CAFE);
    @(negedge hclk);
    hresetn = 0;
    repeat (5)
      @(posedge hclk);
    #(0.7ns);
    hresetn = 1;
    @(posedge hclk);
    reg_expect(REG_ID, {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING});
    reg_expect(REG_TBL_DATA_LO, 32'h0BAD_CAFE);

    previous = 0;
    reg_write(REG_TBL_DATA_LO, previous);
    for (int round = 0; round < 6; round++) begin
      written = 32'hC0DE_0000 + round;
      id = ahb.submit(1, REG_TBL_DATA_LO, written, 3'd2, 1);
      while (!ahb.data_busy)
        @(posedge hclk);
      repeat (round)
        @(posedge hclk);
      @(negedge hclk);
      hresetn = 0;
      begin
        ahb_result_t result;
        ahb.wait_result(id, result);
        if (result.error)
          bench_fail("register write interrupted by the fabric reset got ERROR");
      end
      repeat (3 + round)
        @(posedge hclk);
      #(0.9ns);
      hresetn = 1;

      // Access whose address phase starts at the first edge after the release
      @(posedge hclk);
      ahb.access(0, REG_TBL_DATA_LO, '0, 3'd2, data, error, abandoned);
      if (error || abandoned || (data != written && data != previous))
        bench_fail($sformatf("TBL_DATA_LO after fabric reset: %h error %0d, expected %h or %h",
                             data, error, written, previous));
      reg_write(REG_TBL_DATA_LO, 32'h5A5A_0000 + round);
      reg_expect(REG_TBL_DATA_LO, 32'h5A5A_0000 + round);
      previous = 32'h5A5A_0000 + round;
      repeat (10)
        @(posedge hclk);
      if (!ahb_irq)
        bench_fail("ahb_irq did not return after the fabric reset");
    end

    // Reset while a table read waits behind a command stream on its context macro. The
    // front end abandons it and the core side completes it without an answer.
    for (int i = 0; i < 100; i++)
      command(cmd_open(1600 + NUM_BANKS * i, new_flow_base(), 10));
    for (int i = 0; i < 100; i++)
      command(cmd_close(1600 + NUM_BANKS * i));
    reg_write(REG_TBL_INDEX, 32'(1600));
    while (command_queue.size() > 150)
      @(posedge clk);
    id = ahb.submit(1, REG_TBL_CTRL, 32'h1, 3'd2, 1);
    while (!ahb.data_busy)
      @(posedge hclk);
    repeat (8)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 0;
    begin
      ahb_result_t result;
      ahb.wait_result(id, result);
      if (result.error)
        bench_fail("table read interrupted by the fabric reset got ERROR");
    end
    repeat (4)
      @(posedge hclk);
    #(0.6ns);
    hresetn = 1;
    repeat (2)
      @(posedge hclk);
    wait_commands();
    reg_expect(REG_TBL_INDEX, 32'(1600));
    reg_expect(REG_ID, {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING});

    // Reset while idle and during a read
    id = ahb.submit(0, REG_ID, '0, 3'd2, 1);
    @(negedge hclk);
    hresetn = 0;
    repeat (4)
      @(posedge hclk);
    #(0.3ns);
    hresetn = 1;
    @(posedge hclk);
    begin
      ahb_result_t result;
      ahb.wait_result(id, result);
      if (result.error)
        bench_fail("register read interrupted by the fabric reset got ERROR");
    end
    reg_expect(REG_ID, {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING});
    clocks(3000);
    traffic_on = 0;
    final_checks();
    check_tables();

    check_first_edge_access();
    check_reset_during_write();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] ignored;
    bit          error;
    bit          abandoned;
    int          ids[5];
    ahb_result_t results[5];
    int          flow;
    int          window_flow;
    int          attached_flow;
    logic [23:0] hash;
    int unsigned base;
    int unsigned dict_base;
    logic [63:0] word;
    int unsigned bad_base;
    cycle_limit = 50000;

    // Reset values
    reg_expect(REG_ID, {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING});
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    for (logic [7:0] addr = REG_HITS; addr <= REG_TBL_CTRL; addr += 4)
      if (!(addr inside {8'h48, 8'h4C}))
        reg_expect(addr, 0);
    if (ahb_irq)
      bench_fail("ahb_irq high after reset");

    // Writable fields
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, CTRL_MASK);
    reg_write(REG_CTRL, 32'h0000_0A01);
    reg_expect(REG_CTRL, 32'h0000_0A01);
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_TBL_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_TBL_INDEX, TBL_INDEX_MASK);
    reg_write(REG_TBL_DATA_LO, 32'hA5A5_1234);
    reg_write(REG_TBL_DATA_HI, 32'h5A5A_8765);
    reg_expect(REG_TBL_DATA_LO, 32'hA5A5_1234);
    reg_expect(REG_TBL_DATA_HI, 32'h5A5A_8765);
    reg_write(REG_TBL_INDEX, 32'h0);
    reg_write(REG_TBL_CTRL, 32'h0);
    reg_expect(REG_TBL_CTRL, 0);

    // Read-only registers ignore writes, whatever the response
    foreach (ids[i])
      ids[i] = 0;
    ahb.access(1, REG_ID, 32'h0, 3'd2, ignored, error, abandoned);
    ahb.access(1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, ignored, error, abandoned);
    ahb.access(1, REG_ERR_CMD_LO, 32'hFFFF_FFFF, 3'd2, ignored, error, abandoned);
    ahb.access(1, REG_AXI_ADDR_HI, 32'hFFFF_FFFF, 3'd2, ignored, error, abandoned);
    reg_expect(REG_ID, {16'h4857, 8'(NUM_SLOTS), 7'h0, SHARING});
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ERR_CMD_LO, 0);
    reg_expect(REG_AXI_ADDR_HI, 0);

    // Unmapped addresses and sizes other than a word
    reg_error(0, 8'h48);
    reg_error(1, 8'h4C);
    reg_error(0, 8'h60);
    reg_error(1, 8'h80);
    reg_error(0, 8'hFC);
    reg_error(0, REG_ID, 3'd1);
    reg_error(1, REG_CTRL, 3'd0);
    reg_error(1, REG_CTRL, 3'd3);
    reg_error(0, REG_STATUS, 3'd0);
    reg_expect(REG_CTRL, CTRL_RESET);

    // Unselected and idle transfers have no effect
    ids[0] = ahb.submit(1, REG_CTRL, 32'h0, 3'd2, 0);
    ahb.wait_result(ids[0], results[0]);
    ahb.set_idle_select(1);
    reg_expect(REG_CTRL, CTRL_RESET);
    repeat (8)
      @(posedge hclk);
    ahb.set_idle_select(0);

    // Pipelined transfers
    ids[0] = ahb.submit(1, REG_TBL_DATA_LO, 32'h1111_2222, 3'd2, 1);
    ids[1] = ahb.submit(0, REG_TBL_DATA_LO, 32'h0, 3'd2, 1);
    ids[2] = ahb.submit(1, REG_TBL_DATA_HI, 32'h3333_4444, 3'd2, 1);
    ids[3] = ahb.submit(0, 8'h90, 32'h0, 3'd2, 1);
    ids[4] = ahb.submit(0, REG_TBL_DATA_HI, 32'h0, 3'd2, 1);
    foreach (ids[i])
      ahb.wait_result(ids[i], results[i]);
    if (results[0].error || results[2].error || !results[3].error || results[1].error || results[4].error)
      bench_fail("pipelined transfers got wrong responses");
    if (results[1].rdata != 32'h1111_2222 || results[4].rdata != 32'h3333_4444)
      bench_fail($sformatf("pipelined reads %h %h", results[1].rdata, results[4].rdata));

    // Counters clear on read and on write
    flow = 1300;
    base = new_flow_base();
    command(cmd_open(flow, base, 500));
    command({CMD_NOP, 60'h0});
    command({4'd12, 60'h0});
    wait_commands();
    reg_expect(REG_COMMANDS, 3);
    reg_expect(REG_COMMANDS, 3);
    reg_expect(REG_CMD_ERRORS, 1);
    command({CMD_NOP, 60'h0});
    command({4'd13, 60'h0});
    wait_commands();
    reg_expect(REG_COMMANDS, 5);
    reg_expect(REG_CMD_ERRORS, 2);
    reg_write(REG_COMMANDS, 32'h55);
    reg_expect(REG_COMMANDS, 0);
    reg_expect(REG_CMD_ERRORS, 2);
    reg_write(REG_CMD_ERRORS, 32'hAA);
    reg_expect(REG_CMD_ERRORS, 0);
    model.clear_counters();

    // Misses, fills, evictions, hits and refetches from one pass over more flows than slots
    pool.delete();
    for (int i = 0; i < NUM_SLOTS + 4; i++) begin
      pool.push_back(1310 + i);
      command(cmd_open(1310 + i, new_flow_base(), 200));
    end
    wait_commands();
    foreach (pool[i])
      read_line(i % NUM_LANES, pool[i], 199);
    wait_lanes();
    foreach (pool[i])
      read_line(i % NUM_LANES, pool[i], 150);
    wait_lanes();
    for (int k = 0; k < 8; k++)
      append(k, flow, rng.line());
    read_line(0, flow, 0);
    wait_quiet();
    reg_read(REG_MISSES, data);
    if (data < NUM_SLOTS + 4)
      bench_fail($sformatf("MISSES %0d after %0d cold flows", data, NUM_SLOTS + 4));
    reg_read(REG_FILLS, data);
    if (data < NUM_SLOTS)
      bench_fail($sformatf("FILLS %0d after %0d cold flows", data, NUM_SLOTS + 4));
    reg_read(REG_EVICTIONS, data);
    if (data < 4)
      bench_fail($sformatf("EVICTIONS %0d after %0d flows on %0d slots", data, NUM_SLOTS + 5, NUM_SLOTS));
    reg_expect(REG_SPILLS, 8);
    reg_read(REG_HITS, data);
    reg_read(REG_REFETCHES, ignored);
    if (data + ignored != 2 * (NUM_SLOTS + 4) + 1)
      bench_fail($sformatf("HITS %0d + REFETCHES %0d after %0d reads with data", data, ignored,
                           2 * (NUM_SLOTS + 4) + 1));
    reg_expect(REG_COMMANDS, model.commands);
    reg_expect(REG_CMD_ERRORS, model.cmd_errors);
    reg_expect(REG_AXI_ERRORS, 0);
    clear_counters();
    for (logic [7:0] addr = REG_HITS; addr <= REG_AXI_ERRORS; addr += 4)
      reg_expect(addr, 0);

    // Table window exchange: the entry and TBL_DATA swap in one access
    reg_write(REG_TBL_INDEX, {15'h0, 1'b1, 4'h0, 12'h2F0});
    reg_write(REG_TBL_DATA_LO, 32'h0000_1001);
    reg_write(REG_TBL_DATA_HI, {1'b1, 14'h0ABC, 17'h0_0345});
    reg_write(REG_TBL_CTRL, 32'h3);
    reg_expect(REG_TBL_DATA_LO, 32'h0);
    reg_expect(REG_TBL_DATA_HI, 32'h0);
    model.write_dedupe(12'h2F0, {1'b1, 14'h0ABC, 17'h0_0345, 32'h0000_1001});
    check_dedupe(12'h2F0);
    reg_write(REG_TBL_DATA_LO, 32'h0);
    reg_write(REG_TBL_DATA_HI, 32'h0);
    reg_write(REG_TBL_CTRL, 32'h3);
    reg_expect(REG_TBL_DATA_LO, 32'h0000_1001);
    reg_expect(REG_TBL_DATA_HI, {1'b1, 14'h0ABC, 17'h0_0345});
    model.write_dedupe(12'h2F0, 64'h0);
    check_dedupe(12'h2F0);
    reg_write(REG_TBL_INDEX, 32'h0000_0ABC);
    reg_write(REG_TBL_DATA_LO, {17'h0_0321, 15'h0});
    reg_write(REG_TBL_DATA_HI, {1'b1, 31'h0000_0001});
    reg_write(REG_TBL_CTRL, 32'h3);
    reg_expect(REG_TBL_DATA_LO, 32'h0);
    reg_expect(REG_TBL_DATA_HI, 32'h0);
    model.write_context(12'hABC, {1'b1, 31'h0000_0001, 17'h0_0321, 15'h0});
    check_context(12'hABC);
    read_line(0, 12'hABC, 7);
    read_line(1, 12'hABC, 8);
    wait_lanes();

    // Error capture and the command interrupt
    command(cmd_close(1999));
    wait_commands();
    reg_expect(REG_IRQ_STATUS, 32'h2);
    repeat (8)
      @(posedge hclk);
    if (ahb_irq)
      bench_fail("ahb_irq high with the interrupt enables low");
    reg_write(REG_CTRL, CTRL_RESET | 32'h0002_0000);
    repeat (6)
      @(posedge hclk);
    if (!ahb_irq)
      bench_fail("ahb_irq low with IRQ_STATUS.CMD and IRQ_CMD_EN set");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    repeat (6)
      @(posedge hclk);
    if (ahb_irq)
      bench_fail("ahb_irq high after IRQ_STATUS.CMD was cleared");
    model.irq_cmd = 0;
    check_err_code();

    // AXI interrupt from a failed spill
    bad_base = new_flow_base();
    model.mem_config.bad_write_flow[bad_base] = 1;
    command(cmd_open(1998, bad_base, 0));
    wait_commands();
    append(3, 1998, rng.line());
    wait_quiet(100);
    reg_write(REG_CTRL, CTRL_RESET | 32'h0001_0000);
    check_irq();
    check_axi_error_addr();
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    clear_irq();
    check_irq();
    reg_write(REG_CTRL, CTRL_RESET);

    // Enable low holds every port, and work already accepted completes
    for (int k = 0; k < 4; k++)
      command(cmd_open(1350 - k, new_flow_base(), 300));
    wait_commands();
    clocks(GUARD_CYCLES);
    model.mem_config.set_speed(200, 250, 6, 24);
    for (int lane = 0; lane < NUM_LANES; lane++)
      read_line(lane, 1350 - lane % 4, 299 - lane);
    while (outstanding[0].size() == 0)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h0000_0800);
    clocks(4);
    enable_low = 1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      read_line(lane, 1350, 200 + lane);
      append(lane, 1349, rng.line());
    end
    command(cmd_close(1347));
    clocks(1500);
    foreach (outstanding[lane])
      if (outstanding[lane].size() != 0)
        bench_fail($sformatf("lane %0d read accepted before ENABLE fell has no response", lane));
    enable_low = 0;
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet();
    model.mem_config.set_speed(8, 30, 6, 24);

    // Table window: a flow opened and attached by writing its context
    window_flow   = 1400;
    attached_flow = 1401;
    hash      = {14'h0777, 10'h3C1};
    dict_base = new_dict_base();
    word = {1'b1, 1'b0, 10'h0, 1'b0, 5'h0, 19'd700, 17'(new_flow_base()), 10'h0};
    table_write(0, window_flow, word);
    check_context(window_flow);
    for (int k = 0; k < 32; k++)
      read_line(k % NUM_LANES, window_flow, 699 - k * 3);
    read_line(0, window_flow, 700);
    wait_lanes();
    word = {1'b1, hash[23:10], 24'(dict_base), 13'd90, 12'd0};
    table_write(1, hash[9:0], word);
    check_dedupe(hash[9:0]);
    command(cmd_open(attached_flow, new_flow_base(), 40));
    command(cmd_attach(attached_flow, hash));
    wait_commands();
    check_dedupe(hash[9:0]);
    clocks(GUARD_CYCLES);
    read_dictionary(attached_flow, 90);
    word = {1'b1, 1'b1, hash[9:0], 1'b0, 5'h0, 19'd20, 17'(new_flow_base()), 10'h0};
    table_write(0, 1402, word);
    check_context(1402);
    read_dictionary(1402, 90);
    for (int k = 0; k < 8; k++)
      append(k, window_flow, rng.line());
    wait_quiet(600);
    for (int k = 0; k < 16; k++)
      read_line(k % NUM_LANES, window_flow, 707 - k);
    wait_lanes();
    pool.delete();
    pool.push_back(window_flow);
    pool.push_back(attached_flow);
    pool.push_back(flow);
    final_checks();
    check_tables();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    rst_n            = 0;
    hresetn          = 0;
    checks_on        = 0;
    fail_count       = 0;
    now_cycle        = 0;
    cycle            = 0;
    release_cycle    = 0;
    in_reset         = 1;
    enable_low       = 0;
    aged_on          = 0;
    aged_bank        = 0;
    aged_from        = 0;
    traffic_on       = 0;
    read_percent     = 60;
    append_percent   = 10;
    command_percent  = 5;
    dict_percent     = 10;
    drop_percent     = 10;
    next_flow_base   = 16'h0100;
    next_dict_base   = 24'h80_0000;
    cycle_limit      = 400000;
    axi_errors_base  = 0;
    irq_axi_base     = 0;
    spills_base      = 0;
    r_beats          = 0;
    fill_bursts      = 0;
    error_pair       = 0;
    error_pairs_running = 0;
    counters_loose   = 0;
    irq_loose        = 0;
    last_command_codes = 0;
    lane_rd_valid    = '0;
    lane_rd_flow     = '0;
    lane_rd_offset   = '0;
    lane_ap_valid    = '0;
    lane_ap_flow     = '0;
    lane_ap_data     = '0;
    cmd_valid        = 0;
    cmd_data         = '0;
    command_wait     = 0;
    command_accepted = -1;
    refetch_depth    = 0;
    appends_since_reset = 0;
    command_presented = '{default: 0};
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      read_gap[lane]   = 0;
      append_gap[lane] = 0;
      read_wait[lane]  = 0;
      append_wait[lane] = 0;
      timing_last[lane] = -1;
      refetch_flow[lane]  = 0;
      refetch_count[lane] = 0;
      read_presented[lane]   = '{default: 0};
      append_presented[lane] = '{default: 0};
    end
    start_measure();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    trace_on = trace;
    rng   = new(seed);
    dram  = new();
    model = new();
    mem.reseed(64'(seed) * 7 + 3);

    power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "miss_storm":   test_miss_storm();
      "append_read":  test_append_read();
      "spill_order":  test_spill_order();
      "commands":     begin
                        test_commands();
                        test_cmd_order();
                        test_cmd_rate();
                        test_cmd_lanes();
                      end
      "axi_error":    test_axi_error();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "registers":    test_registers();
      "wrap":         test_wrap();
      "cmd_order":    test_cmd_order();
      "cmd_rate":     test_cmd_rate();
      "cmd_lanes":    test_cmd_lanes();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase

    if (fail_count != 0) begin
      $display("BENCH FAIL %0d mismatches", fail_count);
      $fatal(1, "bench failed");
    end
    $display("run %s ends at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
