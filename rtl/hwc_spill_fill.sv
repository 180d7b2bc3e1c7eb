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
  output logic [NUM_SLOTS-1:0]  beat_slot,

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
  output logic                  ev_axi_both,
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

  // Spills are accepted against a credit count held beside the append commit
  // and travel two register stages to the staging buffer. A credit returns two
  // cycles after its entry leaves the buffer, so the buffer never overflows and
  // its own ready is not used.
  logic                  push_valid_q [2];
  logic [SPILL_W-1:0]    push_data_q  [2];
  logic [STAGE_W:0]      spill_credits;
  logic [1:0]            credit_return_q;
  logic                  head_valid;
  logic                  head_pop;
  logic [SPILL_W-1:0]    head_data;
  logic                  spill_in_ready;

  assign spill_ready = spill_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_credits   <= (STAGE_W+1)'(STAGE);
      credit_return_q <= '0;
      push_valid_q[0] <= 1'b0;
      push_valid_q[1] <= 1'b0;
    end else begin
      spill_credits   <= spill_credits - (STAGE_W+1)'(spill_valid) + (STAGE_W+1)'(credit_return_q[1]);
      credit_return_q <= {credit_return_q[0], head_pop};
      push_valid_q[0] <= spill_valid;
      push_valid_q[1] <= push_valid_q[0];
    end
  end

  // Both stages load every cycle, because the buffer takes the second only
  // with its valid. The commit reaches only the valids, and no valid drives
  // the enables of a stage that spans the die.
  always_ff @(posedge clk) begin
    push_data_q[0] <= {spill.addr[AXI_ADDR_W-1:4], spill.data};
    push_data_q[1] <= push_data_q[0];
  end

  hwc_stage_fifo #(.WIDTH(SPILL_W)) u_spill_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push_valid_q[1]),
    .in_ready  (spill_in_ready),
    .in_data   (push_data_q[1]),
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

  // Write channels leave from registers, each with a skid entry so that
  // awready and wready stop at a flop. A write is counted as open from the
  // cycle its spill leaves the staging buffer.
  logic                   aw_valid_q;
  logic [BEAT_ADDR_W-1:0] aw_beat_q;
  logic                   aw_skid_valid;
  logic [BEAT_ADDR_W-1:0] aw_skid_beat;
  logic                   w_valid_q;
  logic [DATA_W:0]        w_data_q;
  logic                   w_skid_valid;
  logic [DATA_W:0]        w_skid_data;
  logic                   aw_move;
  logic                   w_move;
  logic [WRITE_PTR_W:0]   writes_open;
  logic                   b_done;
  logic                   b_valid_q;
  logic [1:0]             b_resp_q;

  // Write responses are taken into a register before they are counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_resp_q  <= RESP_OKAY;
    end else begin
      b_valid_q <= axi_bvalid;
      b_resp_q  <= axi_bresp;
    end
  end

  assign head_pop = head_valid && !aw_skid_valid && !w_skid_valid
                    && writes_open != (WRITE_PTR_W+1)'(WRITES);
  assign aw_move  = !aw_valid_q || axi_awready;
  assign w_move   = !w_valid_q || axi_wready;
  assign b_done   = b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q    <= 1'b0;
      aw_skid_valid <= 1'b0;
      w_valid_q     <= 1'b0;
      w_skid_valid  <= 1'b0;
      writes_open   <= '0;
    end else begin
      if (aw_move) begin
        aw_valid_q    <= aw_skid_valid || head_pop;
        aw_skid_valid <= 1'b0;
      end else if (head_pop) begin
        aw_skid_valid <= 1'b1;
      end
      if (w_move) begin
        w_valid_q    <= w_skid_valid || head_pop;
        w_skid_valid <= 1'b0;
      end else if (head_pop) begin
        w_skid_valid <= 1'b1;
      end
      writes_open <= writes_open + (WRITE_PTR_W+1)'(head_pop) - (WRITE_PTR_W+1)'(b_done);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_move) begin
      aw_beat_q <= aw_skid_valid ? aw_skid_beat : head_beat;
    end else if (head_pop) begin
      aw_skid_beat <= head_beat;
    end
    if (w_move) begin
      w_data_q <= w_skid_valid ? w_skid_data : {head_upper, head_line};
    end else if (head_pop) begin
      w_skid_data <= {head_upper, head_line};
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awaddr  = {aw_beat_q, 5'b0};
  assign axi_wvalid  = w_valid_q;
  assign axi_wdata   = {w_data_q[DATA_W-1:0], w_data_q[DATA_W-1:0]};
  assign axi_wstrb   = w_data_q[DATA_W] ? {{(AXI_STRB_W/2){1'b1}}, {(AXI_STRB_W/2){1'b0}}}
                                        : {{(AXI_STRB_W/2){1'b0}}, {(AXI_STRB_W/2){1'b1}}};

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
      if (head_pop) begin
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
  // responses it still waits for, so no count can wrap while it waits. A read
  // enters the queue one cycle after its handshake, so that a spill accepted
  // in the same cycle is already in the first push stage and is counted.
  logic              spill_done;
  logic [OPEN_W-1:0] spills_open;
  logic [OPEN_W-1:0] spills_open_next;
  logic [OPEN_W-1:0] spills_before;

  assign spill_done       = push_valid_q[1];
  assign spills_open_next = spills_open + OPEN_W'(spill_done) - OPEN_W'(b_done);
  assign spills_before    = spills_open_next + OPEN_W'(push_valid_q[0]);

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
  logic                         entry_valid_q;
  rd_req_t                      entry_req_q;
  logic                         read_push;
  logic                         read_issue;
  logic [STAGE_W:0]             credits;
  logic [READ_PTR_W:0]          track_tail;
  logic [READ_PTR_W:0]          track_out;
  logic                         track_room;
  logic                         ar_free;

  assign rd_ready   = !entry_valid_q || !queue_valid[QUEUE-1];
  assign read_push  = entry_valid_q && !queue_valid[QUEUE-1];
  assign track_room = (track_tail - track_out) != (READ_PTR_W+1)'(READS);
  // A burst is issued only into an empty address register, which keeps
  // arready off the issue decision at the cost of one idle cycle per burst.
  assign ar_free    = !axi_arvalid;
  assign read_issue = queue_valid[0]
                   && queue_wait[0] == '0
                   && credits > (STAGE_W+1)'(queue_req[0].beats_m1)
                   && track_room
                   && ar_free;

  // Entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else if (rd_ready) begin
      entry_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ready && rd_valid) entry_req_q <= rd_req;
  end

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
          req_next[i]   = entry_req_q;
          wait_next[i]  = spills_before;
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

  logic                  r_valid_q;
  logic [1:0]            r_resp_q;
  logic [AXI_DATA_W-1:0] r_data_q;

  // Read data is taken into a register before the read buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_resp_q  <= RESP_OKAY;
    end else begin
      r_valid_q <= axi_rvalid;
      r_resp_q  <= axi_rresp;
    end
  end

  // The data register loads in every cycle: only a beat that r_valid_q marks
  // enters the read buffer, so axi_rvalid need not enable all 256 bits. As an
  // enable it sat between the input's budget and the hold buffers that the
  // input's zero minimum delay needs at FF (run 14, trial 2, base: -0.49 ps).
  always_ff @(posedge clk) begin
    r_data_q <= axi_rdata;
  end

  assign r_done  = r_valid_q;
  assign r_error = r_done && r_resp_q != RESP_OKAY;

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
    .in_data   (r_data_q),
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

  // Beats leave in request order
  logic [4:0] out_beat;
  rd_beat_t   stage_beat;

  assign stage_beat.kind  = rd_kind_e'(track_kind[track_out[READ_PTR_W-1:0]]);
  assign stage_beat.tag   = track_tag[track_out[READ_PTR_W-1:0]];
  assign stage_beat.data  = stage_data;
  assign stage_beat.last  = out_beat == track_beats_m1[track_out[READ_PTR_W-1:0]];
  assign stage_beat.error = beat_error[error_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat   <= '0;
      track_out  <= '0;
      error_head <= '0;
    end else if (stage_pop) begin
      error_head <= error_head + 1'b1;
      if (stage_beat.last) begin
        out_beat  <= '0;
        track_out <= track_out + 1'b1;
      end else begin
        out_beat <= out_beat + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Beat return
  // ==========================================================================

  // Two register slices carry each beat toward the lanes and the tail banks,
  // and the first decodes the fill tag into a slot. beat_ready comes from the
  // directory across the die, so each slice holds two entries that stay
  // where they are loaded and a read pointer picks the line offered. Only
  // the pointers, the valid bits and the offered fields wait for a ready,
  // never the line flops, and every ready in the chain comes from a flop.
  // The fields of the entry offered are kept in registers of their own, so
  // the directory's fill decision starts from flops. The valid bits are held
  // twice, once by the reading side and once by the writing side, so that
  // neither side's loads wait on a flop placed with the other. A slice
  // behaves as a register with a skid entry.
  localparam int SLICES = 2;

  logic [SLICES:0]                slice_valid;
  logic [SLICES:0]                slice_ready;
  rd_beat_t [SLICES:0]            slice_beat;
  logic [SLICES:0][NUM_SLOTS-1:0] slice_slot;

  always_comb begin
    slice_slot[0] = '0;
    slice_slot[0][stage_beat.tag[SLOT_W-1:0]] = 1'b1;
  end

  assign slice_valid[0] = stage_valid;
  assign slice_beat[0]  = stage_beat;
  assign stage_pop      = stage_valid && slice_ready[0];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [1:0]                valid;
    logic [1:0]                held;
    rd_beat_t [1:0]            entry_beat;
    logic [1:0][NUM_SLOTS-1:0] entry_slot;
    logic                      wr;
    logic                      rd;
    logic                      rd_held;
    logic                      push;
    logic                      pop;
    logic                      rd_next;
    logic [1:0]                valid_next;
    logic [1:0]                held_next;
    logic                      take_new;
    logic                      offer_valid;
    rd_kind_e                  offer_kind;
    logic [7:0]                offer_tag;
    logic                      offer_last;
    logic                      offer_error;
    logic [NUM_SLOTS-1:0]      offer_slot;
    logic [AXI_DATA_W-1:0]     line;

    assign push = slice_valid[k] && !held[wr];
    assign pop  = offer_valid && slice_ready[k+1];

    // Next offer: the other entry after a pop, or the beat coming in when it
    // lands in the entry that will be offered
    assign rd_next  = rd ^ pop;
    assign take_new = push && wr == rd_next;

    always_comb begin
      valid_next = valid;
      held_next  = held;
      if (pop) begin
        valid_next[rd]     = 1'b0;
        held_next[rd_held] = 1'b0;
      end
      if (push) begin
        valid_next[wr] = 1'b1;
        held_next[wr]  = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid       <= '0;
        held        <= '0;
        wr          <= 1'b0;
        rd          <= 1'b0;
        rd_held     <= 1'b0;
        offer_valid <= 1'b0;
      end else begin
        valid       <= valid_next;
        held        <= held_next;
        wr          <= wr ^ push;
        rd          <= rd_next;
        rd_held     <= rd_held ^ pop;
        offer_valid <= valid_next[rd_next];
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_beat[wr] <= slice_beat[k];
        entry_slot[wr] <= slice_slot[k];
      end
    end

    always_ff @(posedge clk) begin
      if (take_new) begin
        offer_kind  <= slice_beat[k].kind;
        offer_tag   <= slice_beat[k].tag;
        offer_last  <= slice_beat[k].last;
        offer_error <= slice_beat[k].error;
        offer_slot  <= slice_slot[k];
      end else begin
        offer_kind  <= entry_beat[rd_next].kind;
        offer_tag   <= entry_beat[rd_next].tag;
        offer_last  <= entry_beat[rd_next].last;
        offer_error <= entry_beat[rd_next].error;
        offer_slot  <= entry_slot[rd_next];
      end
    end

    // The read pointer picks the line. It stays a single flop beside the
    // reading side, because beat_ready arrives late from the directory and
    // must reach only flops placed there.
    assign line = entry_beat[rd].data;

    assign slice_ready[k]   = !held[wr];
    assign slice_valid[k+1] = offer_valid;
    assign slice_beat[k+1]  = '{kind:  offer_kind,
                                tag:   offer_tag,
                                data:  line,
                                last:  offer_last,
                                error: offer_error};
    assign slice_slot[k+1]  = offer_slot;
  end

  assign beat_valid          = slice_valid[SLICES];
  assign beat                = slice_beat[SLICES];
  assign beat_slot           = slice_slot[SLICES];
  assign slice_ready[SLICES] = beat_ready;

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

  // A write error and a read error in one cycle are counted together, and
  // the write error's address is the one reported.
  logic                  b_error;
  logic [AXI_ADDR_W-1:0] b_addr;
  logic [AXI_ADDR_W-1:0] r_addr;

  assign b_error = b_done && b_resp_q != RESP_OKAY;
  assign b_addr  = {write_addr[write_head], 5'b0};
  assign r_addr  = {track_addr[track_read[READ_PTR_W-1:0]], 5'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_spill      <= 1'b0;
      ev_axi_error  <= 1'b0;
      ev_axi_both   <= 1'b0;
      axi_err_addr  <= '0;
      axi_err_write <= 1'b0;
    end else begin
      ev_spill     <= b_done;
      ev_axi_error <= b_error || r_error;
      ev_axi_both  <= b_error && r_error;

      // Write first
      if (b_error) begin
        axi_err_addr  <= b_addr;
        axi_err_write <= 1'b1;
      end else if (r_error) begin
        axi_err_addr  <= r_addr;
        axi_err_write <= 1'b0;
      end
    end
  end

endmodule
