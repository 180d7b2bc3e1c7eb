// ============================================================================
// hwc_axi_mem.sv : AXI4 slave memory with protocol checks
// ============================================================================

module hwc_axi_mem
  import hwc_pkg::*;
  import hwc_model::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [AXI_ADDR_W-1:0] awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,

  input  logic                  wvalid,
  output logic                  wready,
  input  logic [AXI_DATA_W-1:0] wdata,
  input  logic [AXI_STRB_W-1:0] wstrb,
  input  logic                  wlast,

  output logic                  bvalid,
  input  logic                  bready,
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,

  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,

  output logic                  rvalid,
  input  logic                  rready,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [AXI_DATA_W-1:0] rdata,
  output logic [1:0]            rresp,
  output logic                  rlast
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Transaction records
  // ==========================================================================

  typedef struct {
    logic [AXI_ADDR_W-1:0] addr;
    longint                cycle;
  } address_t;

  typedef struct {
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_STRB_W-1:0] strobes;
  } write_beat_t;

  typedef struct {
    logic [AXI_ADDR_W-1:0] addr;
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_STRB_W-1:0] strobes;
    bit                    error;
    longint                due;
  } response_t;

  typedef struct {
    logic [AXI_ADDR_W-1:0] addr;
    int                    beats;
    bit                    error;
    bit                    every_beat;
    longint                due;
    logic [AXI_DATA_W-1:0] data[4];
  } burst_t;

  address_t    aw_queue[$];
  write_beat_t w_queue[$];
  response_t   b_queue[$];
  burst_t      r_queue[$];
  int          r_beat;

  hwc_random   random;
  longint      cycle;
  bit          b_error_sent;
  int          reset_cycles;

  // Master limits: 32 writes and 16 read bursts outstanding
  int          aw_taken;
  int          b_given;
  int          ar_taken;
  int          r_done;

  // Statistics read by the bench
  int unsigned writes;
  int unsigned fills;
  int unsigned refetches;
  int unsigned read_errors;
  int unsigned write_errors;
  logic [AXI_ADDR_W:0] error_log[$];

  // Previous cycle of the master outputs
  logic                  aw_stall;
  logic [AXI_ADDR_W+15:0] aw_held;
  logic                  w_stall;
  logic [AXI_DATA_W+AXI_STRB_W:0] w_held;
  logic                  ar_stall;
  logic [AXI_ADDR_W+15:0] ar_held;

  initial begin
    random           = new(64'h5EED_A11);
    cycle            = 0;
    reset_cycles     = 0;
    b_error_sent     = 0;
    aw_taken         = 0;
    b_given          = 0;
    ar_taken         = 0;
    r_done           = 0;
    r_beat           = 0;
    writes           = 0;
    fills            = 0;
    refetches        = 0;
    read_errors      = 0;
    write_errors     = 0;
    aw_stall         = 0;
    w_stall          = 0;
    ar_stall         = 0;
    aw_held          = '0;
    w_held           = '0;
    ar_held          = '0;
    awready          = 0;
    wready           = 0;
    arready          = 0;
    bvalid           = 0;
    bid              = '0;
    bresp            = '0;
    rvalid           = 0;
    rid              = '0;
    rdata            = '0;
    rresp            = '0;
    rlast            = 0;
  end

  function automatic void reseed(longint unsigned seed);
    random = new(seed);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 &&
           r_queue.size() == 0 && !awvalid && !wvalid && !arvalid;
  endfunction

  function automatic string state();
    return $sformatf("memory holds %0d write addresses, %0d write beats, %0d responses, %0d read bursts",
                     aw_queue.size(), w_queue.size(), b_queue.size(), r_queue.size());
  endfunction

  function automatic void clear_statistics();
    writes       = 0;
    fills        = 0;
    refetches    = 0;
    read_errors  = 0;
    write_errors = 0;
  endfunction

  function automatic longint latency(int unsigned low, int unsigned high);
    return longint'(random.range(low, high));
  endfunction

  function automatic void note_error(logic [AXI_ADDR_W-1:0] addr, bit write);
    error_log.push_back({write, addr});
  endfunction

  function automatic void check_burst(string channel, logic [AXI_ID_W-1:0] id,
                                      logic [AXI_ADDR_W-1:0] addr, logic [7:0] len,
                                      logic [2:0] size, logic [1:0] burst);
    if (id != 0)
      bench_fail($sformatf("%s id %0d, expected 0", channel, id));
    if (size != 3'd5)
      bench_fail($sformatf("%s size %0d, expected 5", channel, size));
    if (burst != 2'b01)
      bench_fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (int'(addr[11:0]) + (int'(len) + 1) * 32 > 4096 + int'(addr[4:0]))
      bench_fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, addr, len + 1));
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk) begin
    address_t    aw_item;
    write_beat_t w_item;
    response_t   b_item;
    burst_t      r_item;
    string       message;
    logic [AXI_ADDR_W-1:0] beat_addr;
    bit          r_go;
    bit          r_error_go;
    bit          b_hold;

    cycle <= cycle + 1;

    if (!rst_n) begin
      // Writes paired but not answered are lost, so their lines are unknown.
      foreach (b_queue[i])
        if (model != null)
          for (int half = 0; half < 2; half++)
            if (b_queue[i].strobes[half*16])
              model.mark_unknown({b_queue[i].addr[AXI_ADDR_W-1:5], half[0], 4'b0000});
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      clear_statistics();
      error_log.delete();
      aw_taken = 0;
      b_given  = 0;
      ar_taken = 0;
      r_done   = 0;
      r_beat       <= 0;
      reset_cycles <= 0;
      awready      <= 0;
      wready       <= 0;
      arready      <= 0;
      bvalid       <= 0;
      rvalid       <= 0;
      rlast        <= 0;
      aw_stall     <= 0;
      w_stall      <= 0;
      ar_stall     <= 0;
    end else begin
      if (reset_cycles < 1000)
        reset_cycles <= reset_cycles + 1;

      // Master rules
      if (checks_on) begin
        if (aw_stall && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held))
          bench_fail("write address changed or dropped before awready");
        if (w_stall && (!wvalid || {wdata, wstrb, wlast} != w_held))
          bench_fail("write data changed or dropped before wready");
        if (ar_stall && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held))
          bench_fail("read address changed or dropped before arready");
        if (reset_cycles > 8 && !bready)
          bench_fail("axi_bready low out of reset");
        if (reset_cycles > 8 && !rready)
          bench_fail("axi_rready low out of reset");
      end
      aw_stall <= awvalid && !awready;
      aw_held  <= {awid, awaddr, awlen, awsize, awburst};
      w_stall  <= wvalid && !wready;
      w_held   <= {wdata, wstrb, wlast};
      ar_stall <= arvalid && !arready;
      ar_held  <= {arid, araddr, arlen, arsize, arburst};

      // Outstanding limits. Writes count from their address, because data may lead it.
      if (checks_on && aw_taken - b_given > 32)
        bench_fail($sformatf("%0d write addresses outstanding, limit 32", aw_taken - b_given));
      if (checks_on && ar_taken - r_done > 16)
        bench_fail($sformatf("%0d read bursts outstanding, limit 16", ar_taken - r_done));
      if (awvalid && awready)
        aw_taken++;
      if (bvalid && bready)
        b_given++;
      if (arvalid && arready)
        ar_taken++;
      if (rvalid && rready && rlast)
        r_done++;

      // Write address
      if (awvalid && awready) begin
        check_burst("write", awid, awaddr, awlen, awsize, awburst);
        if (awlen != 0)
          bench_fail($sformatf("spill burst of %0d beats, expected one", awlen + 1));
        aw_item.addr  = awaddr;
        aw_item.cycle = cycle;
        aw_queue.push_back(aw_item);
      end

      // Write data
      if (wvalid && wready) begin
        if (!wlast)
          bench_fail("single-beat spill without wlast");
        w_item.data    = wdata;
        w_item.strobes = wstrb;
        w_queue.push_back(w_item);
      end

      // Pair address and data, check against the accepted appends
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        aw_item = aw_queue.pop_front();
        w_item  = w_queue.pop_front();
        writes++;
        if (trace_on)
          $display("%0d axi write %h strobes %h", now_cycle, aw_item.addr, w_item.strobes);
        if (model != null) begin
          message = model.spill_seen(aw_item.addr, w_item.strobes, w_item.data);
          if (message != "")
            bench_fail(message);
        end
        b_item.addr    = aw_item.addr;
        b_item.data    = w_item.data;
        b_item.strobes = w_item.strobes;
        b_item.error   = model != null && model.mem_config.write_fails(aw_item.addr);
        b_item.due     = cycle + latency(model.mem_config.write_latency_min,
                                         model.mem_config.write_latency_max);
        b_queue.push_back(b_item);
      end

      // Read beat of this cycle, chosen ahead of the write response
      r_go = (!rvalid || rready) && r_queue.size() != 0 && r_queue[0].due <= cycle &&
             !random.chance(model.mem_config.r_gap_percent);
      r_error_go = r_go && r_queue[0].error && r_beat == r_queue[0].beats - 1;

      // Write response: memory takes the data when the response is sent, so that a
      // read that overtakes the response sees the old line. A failing response may wait
      // for a failing read's last beat, and the next failing one follows it at once.
      if (bvalid && bready)
        bvalid <= 0;
      b_hold = model.mem_config.errors_together && b_queue.size() != 0 && b_queue[0].error &&
               !r_error_go && !b_error_sent;
      b_error_sent = 0;
      if ((!bvalid || bready) && b_queue.size() != 0 && b_queue[0].due <= cycle && !b_hold) begin
        b_item = b_queue.pop_front();
        b_error_sent = b_item.error;
        for (int half = 0; half < 2; half++)
          if (b_item.strobes[half*16])
            dram.write_line({b_item.addr[AXI_ADDR_W-1:5], half[0], 4'b0000},
                            b_item.data[half*128 +: 128]);
        if (b_item.error) begin
          write_errors++;
          note_error(b_item.addr, 1);
        end
        bvalid <= 1;
        bid    <= '0;
        bresp  <= b_item.error ? RESP_SLVERR : RESP_OKAY;
      end

      // Read address
      if (arvalid && arready) begin
        check_burst("read", arid, araddr, arlen, arsize, arburst);
        if (araddr[4:0] != 0)
          bench_fail($sformatf("read address %h not on a beat", araddr));
        if (arlen == 0)
          refetches++;
        else if (arlen == 3) begin
          fills++;
          if (araddr[6:0] != 0)
            bench_fail($sformatf("fill at %h not on a group of eight lines", araddr));
        end else
          bench_fail($sformatf("read burst of %0d beats, expected 1 or 4", arlen + 1));
        r_item.addr  = araddr;
        r_item.beats = (arlen == 3) ? 4 : 1;
        r_item.error      = 0;
        r_item.every_beat = model != null && model.mem_config.fail_all;
        for (int beat = 0; beat < r_item.beats; beat++) begin
          beat_addr = araddr + 40'(beat * 32);
          r_item.data[beat] = dram.read_beat(beat_addr);
          if (model != null && model.mem_config.read_fails(beat_addr))
            r_item.error = 1;
        end
        if (model != null && r_item.beats > 1 && model.mem_config.fill_fails(araddr))
          r_item.error = 1;
        r_item.due = cycle + latency(model.mem_config.read_latency_min,
                                     model.mem_config.read_latency_max);
        if (r_item.beats > 1)
          r_item.due += model.mem_config.fill_delay;
        r_queue.push_back(r_item);
        if (trace_on)
          $display("%0d axi read %h beats %0d error %0d due %0d", now_cycle, araddr, r_item.beats,
                   r_item.error, r_item.due);
      end

      // Read data, in order. An error is reported on the last beat only, or on every
      // beat while every access fails, with poisoned data, so a line taken from it shows
      // as a mismatch. Each beat answered SLVERR counts as one read error.
      if (rvalid && rready)
        rvalid <= 0;
      if (r_go) begin
        bit last;
        last   = r_beat == r_queue[0].beats - 1;
        rvalid <= 1;
        rid    <= '0;
        rlast  <= last;
        if (r_queue[0].error && (last || r_queue[0].every_beat)) begin
          rresp <= RESP_SLVERR;
          rdata <= {8{32'hDEAD_BEEF}};
          read_errors++;
          note_error(r_queue[0].addr, 0);
        end else begin
          rresp <= RESP_OKAY;
          rdata <= r_queue[0].data[r_beat];
        end
        if (last) begin
          void'(r_queue.pop_front());
          r_beat <= 0;
        end else begin
          r_beat <= r_beat + 1;
        end
      end

      // Ready choices for the next cycle
      // A slave may wait for write data before it takes the address, but it must take
      // the address of data it already holds.
      awready <= random.chance(model.mem_config.aw_ready_percent) && aw_queue.size() < 64 &&
                 (!model.mem_config.aw_waits_for_w || wvalid || w_queue.size() != 0);
      wready  <= random.chance(model.mem_config.w_ready_percent) && w_queue.size() < 64;
      arready <= random.chance(model.mem_config.ar_ready_percent) && r_queue.size() < 64;
    end
  end

endmodule
