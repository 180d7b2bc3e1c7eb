// ============================================================================
// hwc_miss.sv : slow reads, append misses, allocation and refetch
// ============================================================================

module hwc_miss
  import hwc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Slow entries of the lanes
  input  logic [NUM_LANES-1:0]              sl_valid,
  input  logic [NUM_LANES-1:0][FLOW_W-1:0]  sl_flow,
  input  logic [NUM_LANES-1:0][LINE_W-1:0]  sl_line,
  input  logic [NUM_LANES-1:0]              sl_dict,
  input  logic [NUM_LANES-1:0]              sl_dict_ok,
  input  logic [NUM_LANES-1:0]              sl_marked,
  input  logic [NUM_LANES-1:0]              sl_was_open,
  input  logic [NUM_LANES-1:0]              sl_was_attached,
  input  logic [NUM_LANES-1:0]              drained,
  output logic [NUM_LANES-1:0]              sr_valid,
  output logic [NUM_LANES-1:0]              sr_error,
  output logic [DATA_W-1:0]                 sr_data,

  // Append without a slot
  input  logic                              am_valid,
  input  logic [FLOW_W-1:0]                 am_flow,
  input  logic                              am_drop_mark,
  output logic                              am_drop,

  // Context words that commands have not yet written
  input  cmd_flow_t [2:0]                   ctx_unwritten,

  // Directory lookups
  output logic [FLOW_W-1:0]                 ms_flow,
  output logic [DICT_REF_W-1:0]             ms_dref,
  input  logic                              ms_has_slot,
  input  logic [LINE_W-1:0]                 ms_end,
  input  logic                              ms_has_dict,
  input  logic                              ms_dict_room,
  input  logic                              vic_found,
  input  logic [SLOT_W-1:0]                 vic_slot,
  input  logic                              vic_valid,
  input  logic                              vic_holds_flow,
  input  logic [FLOW_W-1:0]                 vic_owner,
  input  logic [LINE_W-1:0]                 vic_end,
  input  logic [1:0]                        vic_gen,
  output logic                              vic_take,
  input  logic [NUM_SLOTS-1:0]              wb_request,
  output logic [SLOT_W-1:0]                 peek_slot,
  input  logic [FLOW_W-1:0]                 peek_owner,
  input  logic [LINE_W-1:0]                 peek_end,

  // Allocation and release
  output logic                              al_valid,
  output logic [SLOT_W-1:0]                 al_slot,
  output logic                              al_dict,
  output logic [FLOW_W-1:0]                 al_owner,
  output logic [DD_BASE_W-1:0]              al_base,
  output logic [LINE_W-1:0]                 al_end,
  output logic [DICT_REF_W-1:0]             al_dref,
  output logic                              al_attached,
  output logic [1:0]                        al_gen,
  output logic                              rel_valid,
  output logic [SLOT_W-1:0]                 rel_slot,
  output logic                              dict_busy,

  // Context table port
  output logic                              ctx_req_valid,
  output logic [FLOW_W-1:0]                 ctx_req_flow,
  input  logic                              ctx_req_grant,
  input  logic [CTX_W-1:0]                  ctx_rd_data,
  output logic                              ctx_wr_en,
  output logic [CTX_W-1:0]                  ctx_wr_data,

  // Dedupe table port
  output logic                              dd_req_valid,
  output logic [DICT_REF_W-1:0]             dd_req_index,
  input  logic                              dd_req_grant,
  input  logic [DEDUPE_W-1:0]               dd_rd_data,
  output logic                              dd_wr_en,
  output logic [DEDUPE_W-1:0]               dd_wr_data,

  // DRAM reads
  output logic                              rd_valid,
  input  logic                              rd_ready,
  output rd_req_t                           rd_req,
  input  logic                              rf_valid,
  input  rd_beat_t                          rf_beat,
  output logic                              rf_ready,

  output logic                              ev_miss,
  output logic                              ev_refetch,
  output logic                              ev_evict
);

`ifdef HWC_DICT_SHARING
  localparam bit DICT_SHARING = 1'b1;
`else
  localparam bit DICT_SHARING = 1'b0;
`endif

  localparam int GROUP_W = LINE_W - 3;
  localparam int FCNT_W  = $clog2(SLOT_ROWS + 1);
  localparam int SOURCES = NUM_LANES + 1;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CTX,
    ST_CTX_WAIT,
    ST_CTX_DATA,
    ST_DD,
    ST_DD_WAIT,
    ST_DD_DATA,
    ST_ERROR,
    ST_REFETCH,
    ST_FILL,
    ST_WB,
    ST_WB_WAIT,
    ST_WB_DATA
  } state_e;

  // Groups of the tail below a window end
  function automatic logic [FCNT_W-1:0] fill_groups(input logic [LINE_W-1:0] line_end);
    logic [GROUP_W-1:0] head;
    head = GROUP_W'((line_end - 1'b1) >> 3);
    if (head >= GROUP_W'(SLOT_ROWS - 1)) return FCNT_W'(SLOT_ROWS);
    return FCNT_W'(head) + 1'b1;
  endfunction

  // a < b as a tree of less and equal pairs, so that no carry chain forms
  function automatic logic below(input logic [LINE_W-2:0] a, input logic [LINE_W-2:0] b);
    logic [31:0] lt;
    logic [31:0] eq;
    lt = '0;
    eq = '1;
    lt[LINE_W-2:0] = ~a & b;
    eq[LINE_W-2:0] = ~(a ^ b);
    for (int n = 16; n >= 1; n = n / 2) begin
      for (int i = 0; i < n; i++) begin
        lt[i] = lt[2*i+1] || (eq[2*i+1] && lt[2*i]);
        eq[i] = eq[2*i+1] && eq[2*i];
      end
    end
    return lt[0];
  endfunction

  // The line lies 2^18 or more behind the end
  function automatic logic too_old(input logic [LINE_W-1:0] line_end, input logic [LINE_W-1:0] line);
    return !(line_end[LINE_W-1] ^ line[LINE_W-1]
             ^ below(line[LINE_W-2:0], line_end[LINE_W-2:0]));
  endfunction

  function automatic logic [GROUP_W-1:0] first_group(input logic [LINE_W-1:0] line_end);
    logic [GROUP_W-1:0] head;
    head = GROUP_W'((line_end - 1'b1) >> 3);
    return head - GROUP_W'(fill_groups(line_end)) + 1'b1;
  endfunction

  state_e state_q;

  // Item
  logic                     is_append_q;
  logic [LANE_W-1:0]        lane_q;
  logic [FLOW_W-1:0]        flow_q;
  logic [LINE_W-1:0]        line_q;
  logic                     dict_q;
  logic [DICT_REF_W-1:0]    dref_q;

  // Work left after the classification
  logic [AXI_ADDR_W-1:0]    rf_addr_q;
  logic [7:0]               rf_tag_q;
  logic                     fill_q;
  logic [DD_BASE_W-1:0]     fill_base_q;
  logic [GROUP_W-1:0]       fill_group_q;
  logic [FCNT_W-1:0]        fill_count_q;
  logic [LINE_W-1:0]        fill_end_q;
  logic                     fill_init_q;
  logic [SLOT_W-1:0]        fill_slot_q;
  logic [1:0]               fill_gen_q;
  logic                     wb_q;
  logic                     wb_release_q;
  logic [FLOW_W-1:0]        wb_flow_q;
  logic [SLOT_W-1:0]        wb_slot_q;
  logic [LINE_W-1:0]        wb_end_q;

  logic [NUM_LANES-1:0]     served_q;
  logic [SOURCES-1:0]       first_q;
  logic [2:0]               backoff_q;
  logic [NUM_LANES-1:0]     again_q;
  logic [2:0]               again_wait_q;
  logic [NUM_LANES-1:0]     served_kept;

  // ==========================================================================
  // Choice of the next item
  // ==========================================================================

  logic [SOURCES-1:0]       sources;
  logic [SOURCES-1:0]       upper;
  logic [SOURCES-1:0]       pick;
  logic [NUM_SLOTS-1:0]     wb_pick;
  logic [LANE_W-1:0]        pick_lane;
  logic [FLOW_W-1:0]        pick_flow;
  logic [LINE_W-1:0]        pick_line;
  logic                     pick_dict;
  logic                     pick_bad;

  assign sources = {am_valid && backoff_q == '0, sl_valid & ~served_q};
  assign upper   = sources & first_q;
  assign pick    = |upper ? (upper & (~upper + 1'b1)) : (sources & (~sources + 1'b1));
  assign wb_pick = wb_request & (~wb_request + 1'b1);

  always_comb begin
    // The slow entry is selected by the one-hot pick, not by its number
    pick_lane = '0;
    pick_flow = '0;
    pick_line = '0;
    pick_dict = 1'b0;
    pick_bad  = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (pick[l]) begin
        pick_lane |= LANE_W'(l);
        pick_flow |= sl_flow[l];
        pick_line |= sl_line[l];
        pick_dict |= sl_dict[l];
        pick_bad  |= sl_dict[l] && !sl_dict_ok[l];
      end
    end
    peek_slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (wb_pick[s]) peek_slot |= SLOT_W'(s);
    end
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic                     ctx_open;
  logic                     ctx_attached;
  logic [DICT_REF_W-1:0]    ctx_dref;
  logic [LINE_W-1:0]        ctx_end;
  logic [CTX_BASE_W-1:0]    ctx_base;
  logic                     own_old;
  logic                     read_error;
  logic                     was_open;
  logic                     was_attached;
  logic                     stale_end;
  logic                     append_open;

  assign ctx_open     = ctx_rd_data[CTX_OPEN];
  assign ctx_attached = ctx_rd_data[CTX_ATTACHED];
  assign ctx_dref     = ctx_rd_data[CTX_DREF_LSB +: DICT_REF_W];
  assign ctx_end      = ctx_rd_data[CTX_END_LSB +: LINE_W];
  assign ctx_base     = ctx_rd_data[CTX_BASE_LSB +: CTX_BASE_W];

  // A read that a command met in its lane is classified as its flow stood
  // before that command. A window left by CLOSE is read from DRAM with the
  // base and end that the closed context keeps, once its slot has written the
  // end back, and a dictionary left by DETACH or CLOSE through the reference
  // that the context keeps. Commands that would change these wait for such
  // reads.
  assign was_open     = sl_marked[lane_q] ? sl_was_open[lane_q] : ctx_open;
  assign was_attached = sl_marked[lane_q] ? sl_was_attached[lane_q] : ctx_attached;
  assign stale_end    = !ctx_open && ctx_rd_data[CTX_SVALID];
  assign append_open  = ctx_open && !am_drop_mark;

  // A flow with a slot keeps its current end in the slot, not in its context.
  // Both ends are tested, and the slot lookup only selects.
  assign own_old    = ms_has_slot ? too_old(ms_end, line_q) : too_old(ctx_end, line_q);
  assign read_error = !was_open || (dict_q ? !was_attached : own_old);

  logic                     dd_valid;
  logic [DD_BASE_W-1:0]     dd_base;
  logic [DD_LEN_W-1:0]      dd_length;
  logic [DD_REFS_W-1:0]     dd_refs;
  logic                     dict_error;

  assign dd_valid   = dd_rd_data[DD_VALID];
  assign dd_base    = dd_rd_data[DD_BASE_LSB +: DD_BASE_W];
  assign dd_length  = dd_rd_data[DD_LEN_LSB +: DD_LEN_W];
  assign dd_refs    = dd_rd_data[DD_REFS_LSB +: DD_REFS_W];
  assign dict_error = !dd_valid || DD_LEN_W'(line_q[DICT_LINE_W-1:0]) >= dd_length;

  // Allocation decisions
  logic                     take_flow;
  logic                     take_dict;

  assign take_flow = state_q == ST_CTX_DATA && ctx_open && !ms_has_slot && vic_found
                     && (is_append_q ? !am_drop_mark : (!dict_q && !read_error));
  assign take_dict = DICT_SHARING && state_q == ST_DD_DATA && !dict_error && !ms_has_dict
                     && dd_refs != '0 && ms_dict_room && vic_found;
  assign vic_take  = take_flow || take_dict;

  logic [LINE_W-1:0]        take_end;
  logic [DD_BASE_W-1:0]     take_base;

  assign take_end  = take_dict ? LINE_W'(dd_length) : ctx_end;
  assign take_base = take_dict ? dd_base : {ctx_base, 7'b0};

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // A read whose closed slot has not yet written its end back is picked
  // again a few cycles later, to spare the context macros
  assign served_kept = served_q & ~sr_valid & ~((again_wait_q == 3'd1) ? again_q : '0);

  logic [LINE_W-1:0]        rf_line;

  assign rf_line = dict_q ? LINE_W'(line_q[DICT_LINE_W-1:0]) : line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= ST_IDLE;
      served_q     <= '0;
      again_q      <= '0;
      again_wait_q <= '0;
      first_q      <= '1;
      backoff_q    <= '0;
      fill_q       <= 1'b0;
      wb_q         <= 1'b0;
      wb_release_q <= 1'b0;
      al_valid     <= 1'b0;
      fill_init_q  <= 1'b0;
    end else begin
      al_valid  <= vic_take;
      served_q  <= served_kept;
      if (backoff_q != '0) backoff_q <= backoff_q - 1'b1;
      if (again_wait_q != '0) again_wait_q <= again_wait_q - 1'b1;
      if (again_wait_q == 3'd1) again_q <= '0;

      // The fill's first group and count are formed in the cycle after the
      // take, from the registered end, and its first request waits for them
      fill_init_q <= vic_take;
      if (fill_init_q) begin
        fill_group_q <= first_group(fill_end_q);
        fill_count_q <= fill_groups(fill_end_q);
      end

      case (state_q)
        ST_IDLE: begin
          if (|wb_request) begin
            flow_q       <= peek_owner;
            wb_q         <= 1'b1;
            wb_release_q <= 1'b1;
            wb_flow_q    <= peek_owner;
            wb_slot_q    <= peek_slot;
            wb_end_q     <= peek_end;
            state_q      <= ST_WB;
          end else if (|pick) begin
            first_q     <= ~((pick << 1) - 1'b1);
            is_append_q <= pick[NUM_LANES];
            lane_q      <= pick_lane;
            if (pick[NUM_LANES]) begin
              flow_q  <= am_flow;
              dict_q  <= 1'b0;
              state_q <= ST_CTX;
            end else begin
              served_q <= served_kept | pick[NUM_LANES-1:0];
              flow_q  <= pick_flow;
              line_q  <= pick_line;
              dict_q  <= pick_dict;
              state_q <= pick_bad ? ST_ERROR : ST_CTX;
            end
          end
        end

        ST_CTX: begin
          if (ctx_req_grant) state_q <= ST_CTX_WAIT;
        end

        ST_CTX_WAIT: begin
          state_q <= ST_CTX_DATA;
        end

        ST_CTX_DATA: begin
          rf_addr_q <= line_addr(ctx_base, line_q) & ~AXI_ADDR_W'(5'h1f);
          rf_tag_q  <= {1'b1, 3'b000, lane_q, line_q[0]};
          dref_q    <= ctx_dref;
          if (is_append_q) begin
            state_q <= ST_IDLE;
            if (append_open && !ms_has_slot && !take_flow) backoff_q <= '1;
          end else if (was_open && !dict_q && stale_end) begin
            state_q      <= ST_IDLE;
            again_q      <= again_q | (NUM_LANES'(1) << lane_q);
            again_wait_q <= '1;
          end else if (read_error) begin
            state_q <= ST_ERROR;
          end else if (dict_q) begin
            state_q <= ST_DD;
          end else begin
            state_q <= ST_REFETCH;
          end
        end

        ST_DD: begin
          if (dd_req_grant) state_q <= ST_DD_WAIT;
        end

        ST_DD_WAIT: begin
          state_q <= ST_DD_DATA;
        end

        ST_DD_DATA: begin
          rf_addr_q <= {dd_base, line_q[DICT_LINE_W-1:1], 5'b0};
          rf_tag_q  <= {1'b1, 3'b000, lane_q, line_q[0]};
          state_q   <= dict_error ? ST_ERROR : ST_REFETCH;
        end

        ST_ERROR: begin
          if (drained[lane_q]) state_q <= ST_IDLE;
        end

        ST_REFETCH: begin
          if (rd_ready) state_q <= fill_q ? ST_FILL : (wb_q ? ST_WB : ST_IDLE);
        end

        ST_FILL: begin
          if (rd_ready && !fill_init_q) begin
            fill_group_q <= fill_group_q + 1'b1;
            fill_count_q <= fill_count_q - 1'b1;
            if (fill_count_q == FCNT_W'(1)) begin
              fill_q  <= 1'b0;
              state_q <= wb_q ? ST_WB : ST_IDLE;
            end
          end
        end

        ST_WB: begin
          if (ctx_req_grant) state_q <= ST_WB_WAIT;
        end

        ST_WB_WAIT: begin
          state_q <= ST_WB_DATA;
        end

        ST_WB_DATA: begin
          wb_q         <= 1'b0;
          wb_release_q <= 1'b0;
          state_q      <= ST_IDLE;
        end

        default: state_q <= ST_IDLE;
      endcase

      // New slot: its fill and the write-back of the flow it replaces. The
      // take rests on the victim, which is known late, so it only selects.
      if (take_flow && is_append_q) begin
        state_q <= (ctx_end != '0) ? ST_FILL : (vic_holds_flow ? ST_WB : ST_IDLE);
      end
      if (vic_take) begin
        fill_q       <= take_end != '0;
        fill_base_q  <= take_base;
        fill_end_q   <= take_end;
        fill_slot_q  <= vic_slot;
        fill_gen_q   <= vic_gen;
        wb_q         <= vic_holds_flow;
        wb_release_q <= 1'b0;
        wb_flow_q    <= vic_owner;
        wb_slot_q    <= vic_slot;
        wb_end_q     <= vic_end;
      end
    end
  end

  // Allocation register, applied by the directory in the next cycle
  always_ff @(posedge clk) begin
    if (vic_take) begin
      al_slot     <= vic_slot;
      al_dict     <= take_dict;
      al_owner    <= take_dict ? FLOW_W'(dref_q) : flow_q;
      al_base     <= take_base;
      al_end      <= take_end;
      al_dref     <= ctx_dref;
      al_attached <= ctx_attached;
      al_gen      <= vic_gen;
    end
  end

  assign rel_valid = state_q == ST_WB_DATA && wb_release_q;
  assign rel_slot  = wb_slot_q;
  assign dict_busy = state_q == ST_DD || state_q == ST_DD_WAIT || state_q == ST_DD_DATA;
  assign ms_flow   = flow_q;
  assign ms_dref   = dref_q;
  assign am_drop   = state_q == ST_CTX_DATA && is_append_q && !append_open
                     && am_valid && am_flow == flow_q;

  // ==========================================================================
  // Table ports
  // ==========================================================================

  logic [CTX_W-1:0] ctx_slot_word;
  logic [CTX_W-1:0] ctx_wb_word;
  logic             wb_match;

  always_comb begin
    ctx_slot_word = ctx_rd_data;
    ctx_slot_word[CTX_SVALID] = 1'b1;
    ctx_slot_word[CTX_SLOT_LSB +: 5] = 5'(vic_slot);
    ctx_wb_word = ctx_rd_data;
    ctx_wb_word[CTX_SVALID] = 1'b0;
    ctx_wb_word[CTX_END_LSB +: LINE_W] = wb_end_q;
  end

  // The end goes back only to the context that still names this slot, open
  // or closed. OPEN writes svalid low, so a reopened window keeps its own end.
  assign wb_match = ctx_rd_data[CTX_SVALID] && ctx_rd_data[CTX_SLOT_LSB +: 5] == 5'(wb_slot_q);

  // The new word goes to the table a cycle after the old one came, from a
  // register, because the slot and victim choice reach it late.
  logic             ctx_write_q;
  logic [CTX_W-1:0] ctx_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_write_q <= 1'b0;
      ctx_word_q  <= '0;
    end else begin
      ctx_write_q <= take_flow || (state_q == ST_WB_DATA && wb_match);
      ctx_word_q  <= (state_q == ST_WB_DATA) ? ctx_wb_word : ctx_slot_word;
    end
  end

  // No context is read while a command's word for it is on its way to the
  // table
  logic unwritten;

  always_comb begin
    unwritten = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (ctx_unwritten[i].valid && ctx_unwritten[i].flow == ctx_req_flow) unwritten = 1'b1;
    end
  end

  assign ctx_req_valid = (state_q == ST_CTX || state_q == ST_WB) && !unwritten;
  assign ctx_req_flow  = (state_q == ST_WB) ? wb_flow_q : flow_q;
  assign ctx_wr_en     = ctx_write_q;
  assign ctx_wr_data   = ctx_word_q;

  assign dd_req_valid  = state_q == ST_DD;
  assign dd_req_index  = dref_q;
  assign dd_wr_en      = 1'b0;
  assign dd_wr_data    = '0;

  // ==========================================================================
  // DRAM reads
  // ==========================================================================

  assign rd_valid = state_q == ST_REFETCH || (state_q == ST_FILL && !fill_init_q);

  always_comb begin
    if (state_q == ST_FILL) begin
      rd_req.kind     = RD_FILL;
      rd_req.addr     = {fill_base_q, 16'h0000} | AXI_ADDR_W'({fill_group_q, 7'b0});
      rd_req.beats_m1 = 5'd3;
      rd_req.tag      = {1'b0, fill_gen_q, 5'(fill_slot_q)};
    end else begin
      rd_req.kind     = RD_REFETCH;
      rd_req.addr     = rf_addr_q;
      rd_req.beats_m1 = 5'd0;
      rd_req.tag      = rf_tag_q;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [LANE_W-1:0] rf_lane;

  assign rf_lane  = rf_beat.tag[3:1];
  assign rf_ready = drained[rf_lane];
  assign sr_data  = rf_beat.tag[0] ? rf_beat.data[2*DATA_W-1:DATA_W] : rf_beat.data[DATA_W-1:0];

  always_comb begin
    sr_valid = '0;
    sr_error = '0;
    if (rf_valid && rf_ready) begin
      sr_valid[rf_lane] = 1'b1;
      sr_error[rf_lane] = rf_beat.error;
    end
    if (state_q == ST_ERROR && drained[lane_q]) begin
      sr_valid[lane_q] = 1'b1;
      sr_error[lane_q] = 1'b1;
    end
  end

  // Miss, eviction and refetch events are counted a cycle late, from
  // registers, because they rest on the victim, the context word and the
  // lane state of the cycle.
  logic ev_miss_q;
  logic ev_evict_q;
  logic ev_refetch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss_q    <= 1'b0;
      ev_evict_q   <= 1'b0;
      ev_refetch_q <= 1'b0;
    end else begin
      ev_refetch_q <= rf_valid && rf_ready;
      ev_evict_q   <= vic_take && vic_valid;
      ev_miss_q    <= (state_q == ST_CTX_DATA && !ms_has_slot
                       && (is_append_q ? (take_flow || !append_open) : (ctx_open && !dict_q)))
                      || (state_q == ST_DD_DATA && !dict_error && !ms_has_dict);
    end
  end

  assign ev_refetch = ev_refetch_q;
  assign ev_evict   = ev_evict_q;
  assign ev_miss    = ev_miss_q;

endmodule
