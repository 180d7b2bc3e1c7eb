// ============================================================================
// hwc_spill_fill.sv : AXI4 master, spill and read staging, barrier
// ============================================================================

module hwc_spill_fill
  import hwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Spills
  input  logic                  spill_valid,
  output logic                  spill_ready,
  input  spill_t                spill,

  // DRAM reads
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  rd_req_t               rd_req,
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output rd_beat_t              beat,

  // AXI4 master, write address
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,

  // AXI4 master, write data
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [AXI_STRB_W-1:0] axi_wstrb,
  output logic                  axi_wlast,

  // AXI4 master, write response
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,

  // AXI4 master, read address
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,

  // AXI4 master, read data
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // Events
  output logic                  ev_spill,
  output logic                  ev_axi_error,
  output logic [AXI_ADDR_W-1:0] axi_err_addr,
  output logic                  axi_err_write
);

  localparam int BEAT_ADDR_W = AXI_ADDR_W - 5;
  localparam int SPILL_W     = AXI_ADDR_W - 4 + DATA_W;
  localparam int WRITES      = 32;
  localparam int WRITE_PTR_W = $clog2(WRITES);
  localparam int READS       = 16;
  localparam int READ_PTR_W  = $clog2(READS);
  localparam int QUEUE       = 4;
  localparam int STAGE       = 128;
  localparam int STAGE_W     = $clog2(STAGE);
  localparam int OPEN_W      = 8;

  localparam logic [1:0] RESP_OKAY  = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_32B   = 3'd5;

  // --------------------------------------------------------------------------
  // Fixed channel fields
  // --------------------------------------------------------------------------

  assign axi_awid    = '0;
  assign axi_awlen   = '0;
  assign axi_awsize  = SIZE_32B;
  assign axi_awburst = BURST_INCR;
  assign axi_wlast   = 1'b1;
  assign axi_bready  = 1'b1;
  assign axi_arid    = '0;
  assign axi_arsize  = SIZE_32B;
  assign axi_arburst = BURST_INCR;
  assign axi_rready  = 1'b1;

  // ==========================================================================
  // Spills
  // ==========================================================================

  logic               head_valid;
  logic               head_pop;
  logic [SPILL_W-1:0] head_data;

  hwc_stage_fifo #(.WIDTH(SPILL_W)) u_spill_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (spill_valid),
    .in_ready  (spill_ready),
    .in_data   ({spill.addr[AXI_ADDR_W-1:4], spill.data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data)
  );

  logic [BEAT_ADDR_W-1:0] head_beat;
  logic                   head_upper;
  logic [DATA_W-1:0]      head_line;

  assign head_beat  = head_data[SPILL_W-1:DATA_W+1];
  assign head_upper = head_data[DATA_W];
  assign head_line  = head_data[DATA_W-1:0];

  // Address and data of one spill, each sent once
  logic                 aw_sent;
  logic                 w_sent;
  logic [WRITE_PTR_W:0] writes_open;
  logic                 aw_done;
  logic                 w_done;
  logic                 b_done;

  assign axi_awvalid = head_valid && !aw_sent && (writes_open != (WRITE_PTR_W+1)'(WRITES));
  assign axi_awaddr  = {head_beat, 5'b0};
  assign axi_wvalid  = head_valid && !w_sent;
  assign axi_wdata   = {head_line, head_line};
  assign axi_wstrb   = head_upper ? {{(AXI_STRB_W/2){1'b1}}, {(AXI_STRB_W/2){1'b0}}}
                                  : {{(AXI_STRB_W/2){1'b0}}, {(AXI_STRB_W/2){1'b1}}};

  assign aw_done  = axi_awvalid && axi_awready;
  assign w_done   = axi_wvalid && axi_wready;
  assign b_done   = axi_bvalid;
  assign head_pop = head_valid && (aw_sent || aw_done) && (w_sent || w_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent     <= 1'b0;
      w_sent      <= 1'b0;
      writes_open <= '0;
    end else begin
      aw_sent     <= !head_pop && (aw_sent || aw_done);
      w_sent      <= !head_pop && (w_sent || w_done);
      writes_open <= writes_open + (WRITE_PTR_W+1)'(aw_done) - (WRITE_PTR_W+1)'(b_done);
    end
  end

  // Addresses of writes waiting for their response, in issue order
  logic [WRITES-1:0][BEAT_ADDR_W-1:0] write_addr;
  logic [WRITE_PTR_W-1:0]             write_head;
  logic [WRITE_PTR_W-1:0]             write_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (aw_done) begin
        write_addr[write_tail] <= head_beat;
        write_tail             <= write_tail + 1'b1;
      end
      if (b_done) begin
        write_head <= write_head + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read barrier
  // ==========================================================================

  // Spills accepted and not yet answered. Each queued read counts down the
  // responses it still waits for, so no count can wrap while it waits.
  logic              spill_done;
  logic [OPEN_W-1:0] spills_open;
  logic [OPEN_W-1:0] spills_open_next;

  assign spill_done       = spill_valid && spill_ready;
  assign spills_open_next = spills_open + OPEN_W'(spill_done) - OPEN_W'(b_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spills_open <= '0;
    end else begin
      spills_open <= spills_open_next;
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [QUEUE-1:0]             queue_valid;
  rd_req_t [QUEUE-1:0]          queue_req;
  logic [QUEUE-1:0][OPEN_W-1:0] queue_wait;
  logic                         read_push;
  logic                         read_issue;
  logic [STAGE_W:0]             credits;
  logic [READ_PTR_W:0]          track_tail;
  logic [READ_PTR_W:0]          track_out;
  logic                         track_room;
  logic                         ar_free;

  assign rd_ready   = !queue_valid[QUEUE-1];
  assign read_push  = rd_valid && rd_ready;
  assign track_room = (track_tail - track_out) != (READ_PTR_W+1)'(READS);
  assign ar_free    = !axi_arvalid || axi_arready;
  assign read_issue = queue_valid[0]
                   && queue_wait[0] == '0
                   && credits > (STAGE_W+1)'(queue_req[0].beats_m1)
                   && track_room
                   && ar_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_req   <= '0;
      queue_wait  <= '0;
    end else begin
      logic [QUEUE-1:0]             valid_next;
      rd_req_t [QUEUE-1:0]          req_next;
      logic [QUEUE-1:0][OPEN_W-1:0] wait_next;
      logic                         placed;

      // Count down, then shift on issue
      for (int i = 0; i < QUEUE; i++) begin
        valid_next[i] = queue_valid[i];
        req_next[i]   = queue_req[i];
        wait_next[i]  = queue_wait[i] - OPEN_W'(b_done && queue_wait[i] != '0);
      end
      if (read_issue) begin
        for (int i = 0; i < QUEUE - 1; i++) begin
          valid_next[i] = valid_next[i+1];
          req_next[i]   = req_next[i+1];
          wait_next[i]  = wait_next[i+1];
        end
        valid_next[QUEUE-1] = 1'b0;
      end

      // New request into the first free entry
      placed = 1'b0;
      for (int i = 0; i < QUEUE; i++) begin
        if (read_push && !placed && !valid_next[i]) begin
          valid_next[i] = 1'b1;
          req_next[i]   = rd_req;
          wait_next[i]  = spills_open_next;
          placed        = 1'b1;
        end
      end

      queue_valid <= valid_next;
      queue_req   <= req_next;
      queue_wait  <= wait_next;
    end
  end

  // Read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= '0;
      axi_arlen   <= '0;
    end else if (read_issue) begin
      axi_arvalid <= 1'b1;
      axi_araddr  <= {queue_req[0].addr[AXI_ADDR_W-1:5], 5'b0};
      axi_arlen   <= 8'(queue_req[0].beats_m1);
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // Issued bursts: address for the read data side, kind and tag for the
  // beat side
  logic [READS-1:0]                  track_kind;
  logic [READS-1:0][7:0]             track_tag;
  logic [READS-1:0][4:0]             track_beats_m1;
  logic [READS-1:0][BEAT_ADDR_W-1:0] track_addr;
  logic [READ_PTR_W:0]               track_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_kind     <= '0;
      track_tag      <= '0;
      track_beats_m1 <= '0;
      track_addr     <= '0;
      track_tail     <= '0;
    end else if (read_issue) begin
      track_kind[track_tail[READ_PTR_W-1:0]]     <= queue_req[0].kind;
      track_tag[track_tail[READ_PTR_W-1:0]]      <= queue_req[0].tag;
      track_beats_m1[track_tail[READ_PTR_W-1:0]] <= queue_req[0].beats_m1;
      track_addr[track_tail[READ_PTR_W-1:0]]     <= queue_req[0].addr[AXI_ADDR_W-1:5];
      track_tail                                 <= track_tail + 1'b1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic               r_done;
  logic               r_error;
  logic [4:0]         r_beat;
  logic [STAGE-1:0]   beat_error;
  logic [STAGE_W-1:0] error_tail;
  logic [STAGE_W-1:0] error_head;

  assign r_done  = axi_rvalid;
  assign r_error = r_done && axi_rresp != RESP_OKAY;

  // The credit check keeps the read buffer from filling, so its ready is
  // never needed.
  logic                  stage_valid;
  logic                  stage_pop;
  logic [AXI_DATA_W-1:0] stage_data;
  logic                  stage_in_ready;

  hwc_stage_fifo #(.WIDTH(AXI_DATA_W)) u_read_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_done),
    .in_ready  (stage_in_ready),
    .in_data   (axi_rdata),
    .out_valid (stage_valid),
    .out_ready (stage_pop),
    .out_data  (stage_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_beat     <= '0;
      track_read <= '0;
      beat_error <= '0;
      error_tail <= '0;
    end else if (r_done) begin
      beat_error[error_tail] <= r_error;
      error_tail             <= error_tail + 1'b1;
      if (r_beat == track_beats_m1[track_read[READ_PTR_W-1:0]]) begin
        r_beat     <= '0;
        track_read <= track_read + 1'b1;
      end else begin
        r_beat <= r_beat + 1'b1;
      end
    end
  end

  // Beats out in request order
  logic [4:0] out_beat;

  assign beat_valid = stage_valid;
  assign stage_pop  = beat_valid && beat_ready;
  assign beat.kind  = rd_kind_e'(track_kind[track_out[READ_PTR_W-1:0]]);
  assign beat.tag   = track_tag[track_out[READ_PTR_W-1:0]];
  assign beat.data  = stage_data;
  assign beat.last  = out_beat == track_beats_m1[track_out[READ_PTR_W-1:0]];
  assign beat.error = beat_error[error_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat   <= '0;
      track_out  <= '0;
      error_head <= '0;
    end else if (stage_pop) begin
      error_head <= error_head + 1'b1;
      if (beat.last) begin
        out_beat  <= '0;
        track_out <= track_out + 1'b1;
      end else begin
        out_beat <= out_beat + 1'b1;
      end
    end
  end

  // Beat credits, taken at issue and returned as beats leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= (STAGE_W+1)'(STAGE);
    end else begin
      credits <= credits
               - (read_issue ? (STAGE_W+1)'(queue_req[0].beats_m1) + 1'b1 : '0)
               + (STAGE_W+1)'(stage_pop);
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // A write and a read error in one cycle are reported in turn, the second
  // from a hold register. An error is lost only when both channels fail in
  // a cycle in which the hold register is still full.
  logic                  b_error;
  logic                  held_valid;
  logic [AXI_ADDR_W-1:0] held_addr;
  logic                  held_write;
  logic [AXI_ADDR_W-1:0] b_addr;
  logic [AXI_ADDR_W-1:0] r_addr;

  assign b_error = b_done && axi_bresp != RESP_OKAY;
  assign b_addr  = {write_addr[write_head], 5'b0};
  assign r_addr  = {track_addr[track_read[READ_PTR_W-1:0]], 5'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_spill      <= 1'b0;
      ev_axi_error  <= 1'b0;
      axi_err_addr  <= '0;
      axi_err_write <= 1'b0;
      held_valid    <= 1'b0;
      held_addr     <= '0;
      held_write    <= 1'b0;
    end else begin
      ev_spill     <= b_done;
      ev_axi_error <= held_valid || b_error || r_error;

      // Oldest first: held, write, read
      if (held_valid) begin
        axi_err_addr  <= held_addr;
        axi_err_write <= held_write;
      end else if (b_error) begin
        axi_err_addr  <= b_addr;
        axi_err_write <= 1'b1;
      end else if (r_error) begin
        axi_err_addr  <= r_addr;
        axi_err_write <= 1'b0;
      end

      // Second in line
      if (held_valid && b_error) begin
        held_addr  <= b_addr;
        held_write <= 1'b1;
      end else if ((held_valid || b_error) && r_error) begin
        held_addr  <= r_addr;
        held_write <= 1'b0;
      end
      held_valid <= (held_valid && (b_error || r_error)) || (b_error && r_error);
    end
  end

endmodule
