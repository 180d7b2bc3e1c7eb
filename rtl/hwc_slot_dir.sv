// ============================================================================
// hwc_slot_dir.sv : slot entries, compare array and line state
// ============================================================================

module hwc_slot_dir
  import hwc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Read compare
  input  logic [NUM_LANES-1:0]                  cmp_valid,
  input  logic [NUM_LANES-1:0][FLOW_W-1:0]      cmp_flow,
  input  logic [NUM_LANES-1:0][LINE_W-1:0]      cmp_line,
  input  logic [NUM_LANES-1:0]                  cmp_dict,
  input  logic [NUM_LANES-1:0]                  cmp_dict_ok,
  input  logic [NUM_LANES-1:0]                  l1_advance,
  input  logic [NUM_LANES-1:0]                  l1_take_moving,
  input  logic [NUM_LANES-1:0]                  l1_take_waiting,
  input  logic [NUM_LANES-1:0]                  l1_keep_waiting,

  // L2 stage
  input  logic [NUM_LANES-1:0][LINE_W-1:0]      l1_line,
  input  logic [NUM_LANES-1:0]                  l1_dict,
  output logic [NUM_LANES-1:0][NUM_SLOTS-1:0]   l1_hit,
  output logic [NUM_LANES-1:0]                  l1_err,
  output logic [NUM_LANES-1:0]                  l2_hit,
  output logic [NUM_LANES-1:0][ROW_W-1:0]       l2_row,

  // Append order queue
  input  logic                                  ap_valid,
  input  logic [FLOW_W-1:0]                     ap_flow,
  input  logic                                  ap_next_valid,
  input  logic [FLOW_W-1:0]                     ap_next_flow,
  input  logic                                  ap_drop,
  input  logic                                  ap_drop_mark,
  input  logic                                  ap_hold,
  output logic                                  ap_pop,
  output logic                                  ap_miss,
  output logic                                  ev_drop,
  input  logic                                  spill_ready,
  output logic                                  spill_valid,
  output logic [AXI_ADDR_W-1:0]                 spill_addr,
  output logic [NUM_BANKS-1:0]                  wq_ap_push,
  output logic [ROW_W-1:0]                      wq_ap_row,
  output logic [SLOT_W-1:0]                     wq_ap_slot,
  output logic [4:0]                            wq_ap_group,

  // Fill beats
  input  logic                                  fill_valid,
  input  rd_beat_t                              fill_beat,
  input  logic [NUM_SLOTS-1:0]                  fill_slot,
  output logic                                  fill_ready,
  output logic [NUM_BANKS-1:0]                  wq_fl_push,
  output logic [ROW_W-1:0]                      wq_fl_row,
  output logic [SLOT_W-1:0]                     wq_fl_slot,
  output logic                                  wq_fl_kill,

  // Write queues
  input  logic [NUM_BANKS-1:0]                  wq_pop,
  input  logic [NUM_BANKS-1:0]                  wq_pop_fill,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]      wq_pop_slot,
  output logic                                  probe_valid,
  output logic [SLOT_W-1:0]                     probe_slot,
  input  logic [NUM_BANKS-1:0]                  probe_hit,

  // Eviction order
  output logic [NUM_SLOTS-1:0]                  slot_free,
  output logic [NUM_SLOTS-1:0]                  slot_eligible,
  output logic [NUM_SLOTS-1:0]                  slot_touch,
  input  logic [NUM_SLOTS-1:0]                  victim,

  // Miss handler
  input  logic [FLOW_W-1:0]                     ms_flow,
  input  logic [DICT_REF_W-1:0]                 ms_dref,
  output logic                                  ms_has_slot,
  output logic [LINE_W-1:0]                     ms_end,
  output logic                                  ms_has_dict,
  output logic                                  ms_dict_room,
  output logic [SLOT_W-1:0]                     vic_slot,
  output logic                                  vic_valid,
  output logic                                  vic_holds_flow,
  output logic [FLOW_W-1:0]                     vic_owner,
  output logic [LINE_W-1:0]                     vic_end,
  output logic [1:0]                            vic_gen,
  output logic [NUM_SLOTS-1:0]                  wb_request,
  input  logic [SLOT_W-1:0]                     peek_slot,
  output logic [FLOW_W-1:0]                     peek_owner,
  output logic [LINE_W-1:0]                     peek_end,
  input  logic                                  al_valid,
  input  logic                                  al_dict,
  input  logic [FLOW_W-1:0]                     al_owner,
  input  logic [DD_BASE_W-1:0]                  al_base,
  input  logic [LINE_W-1:0]                     al_end,
  input  logic [DICT_REF_W-1:0]                 al_dref,
  input  logic                                  al_attached,
  input  logic [1:0]                            al_gen,
  input  logic                                  rel_valid,
  input  logic [SLOT_W-1:0]                     rel_slot,
  input  logic                                  ms_dict_busy,
  input  logic [DICT_REF_W-1:0]                 ms_busy_dref,

  // Flow commands as decided
  input  cmd_done_t                             done,

  // Directory notices
  input  logic                                  dir_valid,
  output logic                                  dir_ready,
  input  dir_cmd_t                              dir_cmd,

  output logic                                  ev_fill
);

`ifdef HWC_DICT_SHARING
  localparam bit DICT_SHARING = 1'b1;
`else
  localparam bit DICT_SHARING = 1'b0;
`endif

  localparam int  RIN_W     = $clog2(SLOT_ROWS);
  localparam int  AVAIL_W   = $clog2(TAIL_LINES + 1);
  localparam int  FCNT_W    = $clog2(SLOT_ROWS + 1);
  localparam bit  ROWS_POW2 = (SLOT_ROWS & (SLOT_ROWS - 1)) == 0;
  localparam int  GROUP_W   = LINE_W - 3;
  localparam int  WIN_W     = $clog2(TAIL_LINES);
  localparam int  HIGH_W    = LINE_W - WIN_W;
  localparam int  WQ_DEPTH  = 4;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [SLOT_W-1:0] encode(input logic [NUM_SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (onehot[s]) index |= SLOT_W'(s);
    end
    return index;
  endfunction

  // a < b as a tree of less and equal pairs, so that no carry chain forms.
  // Narrower operands are zero-extended.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] lt;
    logic [15:0] eq;
    lt = ~a & b;
    eq = ~(a ^ b);
    for (int n = 8; n >= 1; n = n / 2) begin
      for (int i = 0; i < n; i++) begin
        lt[i] = lt[2*i+1] || (eq[2*i+1] && lt[2*i]);
        eq[i] = eq[2*i+1] && eq[2*i];
      end
    end
    return lt[0];
  endfunction

  function automatic logic [RIN_W-1:0] row_step(input logic [RIN_W-1:0] row);
    return (row == RIN_W'(SLOT_ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Row of the group distance groups below the head, wrapped inside the slot
  function automatic logic [RIN_W-1:0] row_back(input logic [RIN_W-1:0] row,
                                                input logic [4:0]       distance);
    logic [5:0] diff;
    diff = {1'b0, 5'(row)} - {1'b0, distance};
    if (diff[5]) diff = diff + 6'(SLOT_ROWS);
    return diff[RIN_W-1:0];
  endfunction

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [NUM_SLOTS-1:0]  s_valid;
  logic [NUM_SLOTS-1:0]  s_dict;
  logic [NUM_SLOTS-1:0]  s_fill;
  logic [NUM_SLOTS-1:0]  s_closing;
  logic [NUM_SLOTS-1:0]  s_wb;
  logic [NUM_SLOTS-1:0]  s_closed;
  logic [NUM_SLOTS-1:0]  s_att;
  logic [FLOW_W-1:0]     s_owner  [NUM_SLOTS];
  logic [DD_BASE_W-1:0]  s_base   [NUM_SLOTS];
  logic [LINE_W-1:0]     s_end    [NUM_SLOTS];
  logic [1:0]            s_gen    [NUM_SLOTS];
  logic [NUM_BANKS-1:0]  s_pend   [NUM_SLOTS];
  logic [RIN_W-1:0]      s_hrow   [NUM_SLOTS];
  logic [3:0]            s_hlow   [NUM_SLOTS];
  logic [DICT_REF_W-1:0] s_dref   [NUM_SLOTS];
  logic [FCNT_W-1:0]     s_frem   [NUM_SLOTS];
  logic [FCNT_W-1:0]     s_fopen  [NUM_SLOTS];
  logic [1:0]            s_fbeat  [NUM_SLOTS];
  logic [2:0]            s_fend   [NUM_SLOTS];
  logic [ROW_W-1:0]      s_arow   [NUM_SLOTS];
  logic [HIGH_W-1:0]     s_hless  [NUM_SLOTS];
  logic [WIN_W:0]        s_first  [NUM_SLOTS];

  logic [NUM_SLOTS-1:0]  alloc_now;
  logic [NUM_SLOTS-1:0]  alloc_slot_q;
  logic [NUM_SLOTS-1:0]  flow_use;
  logic [NUM_SLOTS-1:0]  dict_use;

  // The slot being written is always last cycle's victim. A one-hot copy of
  // the victim is kept here, so the allocation needs no decode of the slot
  // number.
  always_ff @(posedge clk) begin
    alloc_slot_q <= victim;
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_use
    assign alloc_now[s] = al_valid && alloc_slot_q[s];
    assign flow_use[s]  = s_valid[s] && !s_dict[s] && !s_closing[s] && !alloc_now[s];
    assign dict_use[s]  = DICT_SHARING && s_valid[s] && s_dict[s] && !s_closing[s] && !alloc_now[s];
  end

  // ==========================================================================
  // Compare array, one row per slot
  // ==========================================================================

  logic [NUM_LANES-1:0][NUM_SLOTS-1:0] c_hit;
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0] c_err;
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0] c_own;
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0] c_range;

  // The distance d = end - 1 - m is never formed. The line's low WIN_W bits
  // are compared with those of end, which tells whether d borrows from the
  // high bits, and d is below 2^WIN_W when the high bits equal those of end,
  // or of end less 2^WIN_W lines (s_hless) after a borrow. Inside that window
  // d < avail is m_low >= end_low - avail (s_first, signed), wrapped by the
  // borrow, and d < 8 is the same test against end_low - 8. d >= 2^18 is the
  // top bit of the high difference. Every test is a tree compare against
  // slot values taken from flops.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_cmp
    logic [WIN_W:0] near_first;

    assign near_first = {1'b0, s_end[s][WIN_W-1:0]} - (WIN_W+1)'(8);

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      logic [WIN_W-1:0]  low;
      logic [HIGH_W-1:0] high;
      logic              newer;
      logic              window;
      logic              past_first;
      logic              past_near;
      logic              beyond;
      logic              own;
      logic              near;
      logic              pending;
      logic              in_avail;

      assign low        = cmp_line[l][WIN_W-1:0];
      assign high       = cmp_line[l][LINE_W-1:WIN_W];
      assign newer      = below(16'(low), 16'(s_end[s][WIN_W-1:0]));
      assign window     = newer ? s_end[s][LINE_W-1:WIN_W] == high : s_hless[s] == high;
      assign past_first = !below(16'(low), 16'(s_first[s][WIN_W-1:0]));
      assign past_near  = !below(16'(low), 16'(near_first[WIN_W-1:0]));
      assign beyond     = newer ? s_end[s][LINE_W-1] ^ high[HIGH_W-1]
                                  ^ below(16'(s_end[s][LINE_W-2:WIN_W]), 16'(high[HIGH_W-2:0]))
                                : s_hless[s][HIGH_W-1] ^ high[HIGH_W-1]
                                  ^ below(16'(s_hless[s][HIGH_W-2:0]), 16'(high[HIGH_W-2:0]));
      assign own        = cmp_valid[l] && flow_use[s] && s_owner[s] == cmp_flow[l];
      assign in_avail   = window && (newer ? s_first[s][WIN_W] || past_first
                                           : s_first[s][WIN_W] && past_first);
      assign near       = window && (newer ? near_first[WIN_W] || past_near
                                           : near_first[WIN_W] && past_near);
      assign pending    = near && s_pend[s][cmp_line[l][2:0]];

      assign c_own[l][s]   = own;
      assign c_hit[l][s]   = own && (cmp_dict[l] ? DICT_SHARING : (in_avail && !pending));
      assign c_err[l][s]   = own && !cmp_dict[l] && (beyond || pending);
      assign c_range[l][s] = cmp_valid[l] && cmp_dict[l] && cmp_dict_ok[l] && dict_use[s] && in_avail;
    end
  end

  // Dictionary reference
  // The flow's own slot gives its dictionary reference in this stage, from
  // the flow match, which is early in the compare. L2 only compares it with
  // the owners of the dictionary slots in range.
  logic [NUM_LANES-1:0][DICT_REF_W-1:0] c_dref;
  logic [NUM_LANES-1:0]                 c_att;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      c_dref[l] = '0;
      c_att[l]  = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (c_own[l][s]) begin
          c_dref[l] |= s_dref[s];
          c_att[l]  |= s_att[s];
        end
      end
    end
  end

  // L1 result registers
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0]  l1_hit_q;
  logic [NUM_LANES-1:0][NUM_SLOTS-1:0]  l1_range_q;
  logic [NUM_LANES-1:0]                 l1_err_q;
  logic [NUM_LANES-1:0][DICT_REF_W-1:0] l1_dref_q;
  logic [NUM_LANES-1:0]                 l1_att_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_hit_q   <= '0;
      l1_range_q <= '0;
      l1_err_q   <= '0;
      l1_att_q   <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (l1_advance[l]) begin
          l1_hit_q[l]   <= l1_take_moving[l] ? c_hit[l] : '0;
          l1_range_q[l] <= (DICT_SHARING && l1_take_moving[l]) ? c_range[l] : '0;
          l1_att_q[l]   <= DICT_SHARING && l1_take_moving[l] && c_att[l];
          l1_dref_q[l]  <= DICT_SHARING ? c_dref[l] : '0;
          l1_err_q[l]   <= l1_take_moving[l] && |c_err[l];
        end else if (l1_take_waiting[l]) begin
          l1_hit_q[l]   <= c_hit[l];
          l1_range_q[l] <= DICT_SHARING ? c_range[l] : '0;
          l1_att_q[l]   <= DICT_SHARING && c_att[l];
          l1_dref_q[l]  <= DICT_SHARING ? c_dref[l] : '0;
          l1_err_q[l]   <= |c_err[l];
        end else if (l1_keep_waiting[l]) begin
          // A held hit on a slot that is being reallocated turns into a slow read
          l1_hit_q[l]   <= l1_hit_q[l] & ~alloc_now;
          l1_range_q[l] <= l1_range_q[l] & ~alloc_now;
          l1_att_q[l]   <= l1_att_q[l] && |(l1_hit_q[l] & ~alloc_now);
        end else begin
          l1_hit_q[l]   <= '0;
          l1_range_q[l] <= '0;
          l1_err_q[l]   <= 1'b0;
          l1_att_q[l]   <= 1'b0;
        end
      end
    end
  end

  assign l1_hit = l1_hit_q;
  assign l1_err = l1_err_q;

  // ==========================================================================
  // L2: dictionary compare, slot encode and row
  // ==========================================================================

  logic [NUM_LANES-1:0][NUM_SLOTS-1:0] l2_sel;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [NUM_SLOTS-1:0]  dict_hit;
      logic [SLOT_W-1:0]     index;
      logic [RIN_W-1:0]      hrow;
      logic [3:0]            hlow;
      logic [ROW_W-1:0]      row0;
      logic [RIN_W-1:0]      rin;

      for (int s = 0; s < NUM_SLOTS; s++) begin
        dict_hit[s] = DICT_SHARING && l1_range_q[l][s] && l1_att_q[l]
                      && s_owner[s][DICT_REF_W-1:0] == l1_dref_q[l];
      end

      l2_sel[l] = l1_dict[l] ? dict_hit : l1_hit_q[l];
      l2_hit[l] = |l2_sel[l];

      // Bank row
      index = encode(l2_sel[l]);
      hrow  = '0;
      hlow  = '0;
      row0  = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (l2_sel[l][s]) begin
          hrow |= s_hrow[s];
          hlow |= s_hlow[s];
          row0 |= ROW_W'(s * SLOT_ROWS);
        end
      end
      if (ROWS_POW2) begin
        rin       = l1_line[l][3 +: RIN_W];
        l2_row[l] = ROW_W'({index, rin});
      end else begin
        rin       = row_back(hrow, {1'b0, hlow - l1_line[l][6:3]});
        l2_row[l] = row0 + ROW_W'(rin);
      end
    end
  end

  // Reads in flight by stage
  logic [NUM_SLOTS-1:0] busy_l2;
  logic [NUM_SLOTS-1:0] busy_l3;
  logic [NUM_SLOTS-1:0] busy_l4;
  logic [NUM_SLOTS-1:0] granted;

  // A slot counts as read in L2 when any lane's L2 selects it, granted or
  // not, which keeps the bank arbitration out of these flops. A hit that
  // lost its bank is still in L1, so the slot was busy already.
  always_comb begin
    granted = '0;
    for (int l = 0; l < NUM_LANES; l++) granted |= l2_sel[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_l2 <= '0;
      busy_l3 <= '0;
      busy_l4 <= '0;
    end else begin
      busy_l2 <= granted;
      busy_l3 <= busy_l2;
      busy_l4 <= busy_l3;
    end
  end

  assign slot_touch = busy_l2;

  // ==========================================================================
  // Write queue room
  // ==========================================================================

  // Each bank's queue is counted here as the bank counts it, its entries and
  // a fill line on its way in, from the pushes made here and the bank's pops.
  // Room is registered, so the append commit and the fill beat see it from a
  // local flop and not through the bank's count across the tail channel.
  // WQ_DEPTH must equal the tail bank's queue depth.
  localparam int QUEUED_W = $clog2(WQ_DEPTH + 2);

  logic [NUM_BANKS-1:0]                room_q;
  logic [NUM_BANKS-1:0][QUEUED_W-1:0]  queued_q;

  // The pushes are decided late in the cycle, so the room of each push
  // count is formed from the flops first and the pushes only select.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_room
    logic [QUEUED_W-1:0] kept;
    logic [1:0]          pushes;
    logic [2:0]          room_after;

    assign kept       = queued_q[b] - QUEUED_W'(wq_pop[b]);
    assign pushes     = 2'(wq_ap_push[b]) + 2'(wq_fl_push[b]);

    for (genvar n = 0; n < 3; n++) begin : g_pushes
      assign room_after[n] = kept + QUEUED_W'(n) <= QUEUED_W'(WQ_DEPTH - 2);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued_q[b] <= '0;
        room_q[b]   <= 1'b1;
      end else begin
        queued_q[b] <= kept + QUEUED_W'(pushes);
        room_q[b]   <= room_after[pushes];
      end
    end
  end

  // ==========================================================================
  // Appends
  // ==========================================================================

  logic [NUM_SLOTS-1:0] head_match_q;
  logic                 head_match_valid_q;
  logic                 head_has_slot;
  logic                 compare_next;
  logic [NUM_SLOTS-1:0] head_again;
  logic [NUM_SLOTS-1:0] next_match;
  logic [NUM_SLOTS-1:0] a_match;
  logic [NUM_SLOTS-1:0] can_commit;
  logic [NUM_BANKS-1:0] head_bank;
  logic                 head_room;
  logic                 commit;
  logic                 drop;

  assign head_has_slot = |(head_match_q & flow_use);

  // While the head has its slot, the compare works ahead on the next append.
  // Both appends are compared, and the late choice only selects.
  assign compare_next = ap_valid && head_match_valid_q && head_has_slot;
  assign a_match      = compare_next ? next_match : head_again;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_acmp
    logic [2:0] bank;
    assign bank          = s_end[s][2:0];
    assign head_again[s] = ap_valid && flow_use[s] && s_owner[s] == ap_flow;
    assign next_match[s] = ap_next_valid && flow_use[s] && s_owner[s] == ap_next_flow;
    assign can_commit[s] = flow_use[s] && !s_pend[s][bank];
  end

  // The head's bank comes from flops, so the room flops meet the commit in
  // one select and not through every slot's bank.
  always_comb begin
    head_bank = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (head_match_q[s]) head_bank |= NUM_BANKS'(1) << s_end[s][2:0];
    end
  end

  assign head_room = |(head_bank & room_q);
  // An append marked to drop goes to the miss handler, which drops it. A
  // held head waits for an older command of its flow.
  assign commit    = ap_valid && head_match_valid_q && !ap_hold && !ap_drop_mark
                     && |(head_match_q & can_commit) && head_room && spill_ready;
  assign ap_miss = ap_valid && head_match_valid_q && !ap_hold && (!head_has_slot || ap_drop_mark);
  assign drop    = ap_drop && ap_miss;
  assign ap_pop  = commit || drop;

  // The drop event is counted a cycle late, from a register
  logic ev_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) ev_drop_q <= 1'b0;
    else        ev_drop_q <= drop;
  end

  assign ev_drop = ev_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_match_q       <= '0;
      head_match_valid_q <= 1'b0;
    end else if (ap_pop) begin
      head_match_q       <= compare_next ? a_match : '0;
      head_match_valid_q <= compare_next && ap_next_valid;
    end else if (compare_next) begin
      head_match_q       <= head_match_q & ~alloc_now;
    end else begin
      head_match_q       <= a_match;
      head_match_valid_q <= ap_valid;
    end
  end

  // Commit outputs
  logic [DD_BASE_W-1:0] head_base;
  logic [LINE_W-1:0]    head_end;
  logic [ROW_W-1:0]     head_row;

  always_comb begin
    head_base = '0;
    head_end  = '0;
    head_row  = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (head_match_q[s]) begin
        head_base |= s_base[s];
        head_end  |= s_end[s];
        head_row  |= s_arow[s];
      end
    end
  end

  assign spill_valid = commit;
  assign spill_addr  = {head_base, 16'h0000} | AXI_ADDR_W'({head_end, 4'h0});
  assign wq_ap_push  = commit ? NUM_BANKS'(1) << head_end[2:0] : '0;
  assign wq_ap_row   = head_row;
  assign wq_ap_slot  = encode(head_match_q);
  assign wq_ap_group = head_end[7:3] - 5'(SLOT_ROWS);

  // ==========================================================================
  // Fill beats
  // ==========================================================================

  logic [SLOT_W-1:0]  f_slot;
  logic               f_live;
  logic [FCNT_W:0]    f_dist;
  logic               f_in_range;
  logic               f_last_group;
  logic               f_last;
  logic [2:0]         f_bank;
  logic [1:0]         f_write;
  logic               f_take;
  logic               fin_valid_q;
  logic [SLOT_W-1:0]  fin_slot_q;
  logic               fin_done;

  // Slot fields of the beat, selected by the one-hot slot from the return path
  logic               f_valid;
  logic               f_fill;
  logic               f_closing;
  logic [1:0]         f_gen;
  logic [FCNT_W-1:0]  f_fopen;
  logic [FCNT_W-1:0]  f_frem;
  logic [1:0]         f_fbeat;
  logic [2:0]         f_fend;
  logic [RIN_W-1:0]   f_hrow;

  always_comb begin
    f_valid   = 1'b0;
    f_fill    = 1'b0;
    f_closing = 1'b0;
    f_gen     = '0;
    f_fopen   = '0;
    f_frem    = '0;
    f_fbeat   = '0;
    f_fend    = '0;
    f_hrow    = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (fill_slot[s]) begin
        f_valid   |= s_valid[s];
        f_fill    |= s_fill[s];
        f_closing |= s_closing[s];
        f_gen     |= s_gen[s];
        f_fopen   |= s_fopen[s];
        f_frem    |= s_frem[s];
        f_fbeat   |= s_fbeat[s];
        f_fend    |= s_fend[s];
        f_hrow    |= s_hrow[s];
      end
    end
  end

  assign f_slot       = fill_beat.tag[SLOT_W-1:0];
  assign f_live       = fill_valid && f_valid && f_fill && f_gen == fill_beat.tag[6:5];
  assign f_dist       = {1'b0, f_fopen} + {1'b0, f_frem} - 1'b1;
  assign f_in_range   = f_dist < (FCNT_W+1)'(SLOT_ROWS);
  assign f_last_group = f_frem == FCNT_W'(1);
  assign f_last       = fill_beat.last && f_last_group;
  assign f_bank       = {f_fbeat, 1'b0};

  // Lines at or past the allocation end were never in DRAM's copy
  for (genvar h = 0; h < 2; h++) begin : g_fhalf
    logic skip;
    assign skip = f_last_group && f_fend != 3'd0 && (f_bank | 3'(h)) >= f_fend;
    assign f_write[h] = f_in_range && !f_closing && !fill_beat.error && !skip;
  end

  // Ready goes back to the spill and fill unit across the die, so it is
  // formed per slot from flops and the beat's tag and last flag only pick.
  logic [NUM_SLOTS-1:0] f_blocked;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_fready
    logic filling;
    logic room;
    logic last_group;

    assign filling      = s_valid[s] && s_fill[s];
    assign room         = room_q[{s_fbeat[s], 1'b0}] && room_q[{s_fbeat[s], 1'b1}];
    assign last_group   = s_frem[s] == FCNT_W'(1) && fin_valid_q;
    assign f_blocked[s] = filling && s_gen[s] == fill_beat.tag[6:5]
                          && !(room && !(fill_beat.last && last_group));
  end

  assign fill_ready = !fill_valid || !(|(fill_slot & f_blocked));
  assign f_take     = f_live && fill_ready;

  always_comb begin
    wq_fl_push = '0;
    wq_fl_push[f_bank]        = f_take && f_write[0];
    wq_fl_push[f_bank | 3'd1] = f_take && f_write[1];
  end

  assign wq_fl_row  = ROW_W'(f_slot * SLOT_ROWS) + ROW_W'(row_back(f_hrow, 5'(f_dist)));
  assign wq_fl_slot = f_slot;

  // Fill lines enter the write queues a cycle late. A line of the oldest
  // group in range shares its row with the group that an append of the same
  // cycle opens, so its push is dropped there, as the append's line must win.
  logic [NUM_SLOTS-1:0] opens_group;
  logic                 f_overrun;
  logic                 kill_q;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_open
    assign opens_group[s] = head_match_q[s] && s_end[s][2:0] == 3'd0;
  end

  assign f_overrun = f_dist == (FCNT_W+1)'(SLOT_ROWS - 1) && commit && |(opens_group & fill_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) kill_q <= 1'b0;
    else        kill_q <= f_overrun;
  end

  assign wq_fl_kill = kill_q;

  // The fill ends once its last lines have left every write queue
  assign probe_valid = fin_valid_q;
  assign probe_slot  = fin_slot_q;
  assign fin_done    = fin_valid_q && !(|probe_hit);

  // The fill event is counted a cycle late, from a register
  logic ev_fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) ev_fill_q <= 1'b0;
    else        ev_fill_q <= fin_done && !s_closing[fin_slot_q];
  end

  assign ev_fill = ev_fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid_q <= 1'b0;
      fin_slot_q  <= '0;
    end else if (f_take && f_last) begin
      fin_valid_q <= 1'b1;
      fin_slot_q  <= f_slot;
    end else if (fin_done) begin
      fin_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Directory notices
  // ==========================================================================

  // Only dictionary frees come as notices. A free waits while the miss
  // handler works on the same dictionary.
  logic [NUM_SLOTS-1:0] dir_dict_hit;
  logic                 dir_dict_held;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_dir
    assign dir_dict_hit[s] = DICT_SHARING && s_valid[s] && s_dict[s]
                             && s_owner[s][DICT_REF_W-1:0] == dir_cmd.dict_ref;
  end

  assign dir_dict_held = |dir_dict_hit
                         || (ms_dict_busy && ms_busy_dref == dir_cmd.dict_ref)
                         || (al_valid && al_dict && al_owner[DICT_REF_W-1:0] == dir_cmd.dict_ref);
  assign dir_ready     = !(DICT_SHARING && dir_dict_held);

  // ==========================================================================
  // Eligibility and release
  // ==========================================================================

  logic [NUM_SLOTS-1:0] l1_busy;
  logic [NUM_SLOTS-1:0] eligible;

  always_comb begin
    l1_busy = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      l1_busy |= l1_hit_q[l];
      if (DICT_SHARING) l1_busy |= l1_range_q[l];
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_elig
    assign eligible[s] = s_valid[s] && !s_fill[s] && s_pend[s] == '0 && !l1_busy[s]
                         && !busy_l2[s] && !busy_l3[s] && !busy_l4[s]
                         && !(ap_valid && head_match_valid_q && head_match_q[s])
                         && !(s_dict[s] && !s_closing[s]) && !alloc_now[s];
    assign slot_free[s]  = !s_valid[s] && !alloc_now[s];
  end

  // A closing slot gains no new reads or appends, so once eligible it stays
  // eligible until it is released or taken. Its write-back request is
  // therefore registered, and only the slot's own flags and the allocation
  // are applied in the cycle of use.
  logic [NUM_SLOTS-1:0] wb_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) wb_request_q <= '0;
    else        wb_request_q <= eligible & s_closing & s_wb;
  end

  assign wb_request = wb_request_q & s_valid & s_closing & s_wb & ~alloc_now;

  assign slot_eligible = eligible;

  // ==========================================================================
  // Slot entries
  // ==========================================================================

  logic [LINE_W-1:0]  al_last;
  logic [GROUP_W-1:0] al_group;
  logic [FCNT_W-1:0]  al_nfill;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] pop_clear;

  assign al_last  = al_end - 1'b1;
  assign al_group = al_last[LINE_W-1:3];
  assign al_nfill = (al_group >= GROUP_W'(SLOT_ROWS - 1)) ? FCNT_W'(SLOT_ROWS)
                                                          : FCNT_W'(al_group) + 1'b1;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_popclr
    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      assign pop_clear[b][s] = wq_pop[b] && !wq_pop_fill[b] && wq_pop_slot[b] == SLOT_W'(s);
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    localparam logic [ROW_W-1:0] ROW0 = ROW_W'(s * SLOT_ROWS);

    logic                  valid_q;
    logic                  dict_q;
    logic                  fill_q;
    logic                  closing_q;
    logic                  wb_q;
    logic                  closed_q;
    logic                  att_q;
    logic [FLOW_W-1:0]     owner_q;
    logic [DD_BASE_W-1:0]  base_q;
    logic [LINE_W-1:0]     end_q;
    logic [AVAIL_W-1:0]    avail_q;
    logic [1:0]            gen_q;
    logic [NUM_BANKS-1:0]  pend_q;
    logic [RIN_W-1:0]      hrow_q;
    logic [3:0]            hlow_q;
    logic [DICT_REF_W-1:0] dref_q;
    logic [FCNT_W-1:0]     frem_q;
    logic [FCNT_W-1:0]     fopen_q;
    logic [1:0]            fbeat_q;
    logic [2:0]            fend_q;
    logic [HIGH_W-1:0]     hless_q;
    logic [WIN_W:0]        first_q;
    logic [WIN_W:0]        first_step;
    logic [WIN_W:0]        first_done;
    logic [WIN_W-1:0]      low_next;
    logic [2:0]            bank_next;
    logic                  saturate;
    logic                  short_now;
    logic                  short_next;
    logic [AVAIL_W-1:0]    full_now;
    logic [AVAIL_W-1:0]    full_next;
    logic [WIN_W:0]        full_first_now;
    logic [WIN_W:0]        full_first_next;

    logic                  commit_here;
    logic                  new_group;
    logic [LINE_W-1:0]     end_next;
    logic                  beat_here;
    logic                  fin_here;
    logic                  release_here;
    logic [NUM_BANKS-1:0]  clear;
    logic [AVAIL_W-1:0]    avail_step;
    logic [AVAIL_W-1:0]    avail_done;

    assign commit_here  = commit && head_match_q[s];

    // Readable count and first readable line after a commit. An append that
    // opens a group takes the oldest group out of the range. first_q moves
    // only when the low bits of end wrap or the range is full.
    assign low_next   = end_q[WIN_W-1:0] + 1'b1;
    assign bank_next  = end_q[2:0] + 1'b1;
    assign saturate   = new_group && avail_q >= AVAIL_W'(TAIL_LINES - 7);
    assign avail_step = saturate ? AVAIL_W'(TAIL_LINES - 7) : avail_q + 1'b1;
    assign first_step = saturate ? {1'b0, low_next} - (WIN_W+1)'(TAIL_LINES - 7)
                      : (end_q[WIN_W-1:0] == '1) ? {1'b1, first_q[WIN_W-1:0]}
                      : first_q;

    // Once the fill is done the whole tail range is readable, or every line
    // of a flow whose end lies below the tail's top group. Only the group
    // number is compared, for the end with and without this cycle's commit.
    assign short_now       = end_q[LINE_W-1:3] <= GROUP_W'(SLOT_ROWS - 2)
                             || (end_q[LINE_W-1:3] == GROUP_W'(SLOT_ROWS - 1) && end_q[2:0] == 3'd0);
    assign short_next      = end_q[LINE_W-1:3] <= GROUP_W'(SLOT_ROWS - 2) || end_q == '1;
    assign full_now        = short_now ? end_q[AVAIL_W-1:0]
                           : AVAIL_W'(TAIL_LINES - 8) + ((end_q[2:0] == 3'd0) ? AVAIL_W'(8) : AVAIL_W'(end_q[2:0]));
    assign full_next       = short_next ? AVAIL_W'(end_q[AVAIL_W-1:0] + 1'b1)
                           : AVAIL_W'(TAIL_LINES - 8) + ((bank_next == 3'd0) ? AVAIL_W'(8) : AVAIL_W'(bank_next));
    assign full_first_now  = short_now ? '0 : {1'b0, end_q[WIN_W-1:0]} - (WIN_W+1)'(full_now);
    assign full_first_next = short_next ? '0 : {1'b0, low_next} - (WIN_W+1)'(full_next);
    assign avail_done      = commit_here ? full_next : full_now;
    assign first_done      = commit_here ? full_first_next : full_first_now;

    assign new_group    = end_q[2:0] == 3'd0;
    assign end_next     = commit_here ? end_q + 1'b1 : end_q;
    assign beat_here    = f_take && fill_slot[s];
    assign fin_here     = fin_done && fin_slot_q == SLOT_W'(s);
    assign release_here = (valid_q && closing_q && !wb_q && eligible[s])
                          || (rel_valid && rel_slot == SLOT_W'(s));

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) clear[b] = pop_clear[b][s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q   <= 1'b0;
        dict_q    <= 1'b0;
        fill_q    <= 1'b0;
        closing_q <= 1'b0;
        wb_q      <= 1'b0;
        closed_q  <= 1'b0;
        att_q     <= 1'b0;
        pend_q    <= '0;
        gen_q     <= '0;
        avail_q   <= '0;
      end else if (alloc_now[s]) begin
        valid_q   <= 1'b1;
        dict_q    <= al_dict;
        owner_q   <= al_owner;
        base_q    <= al_base;
        end_q     <= al_end;
        hless_q   <= al_end[LINE_W-1:WIN_W] - 1'b1;
        first_q   <= {1'b0, al_end[WIN_W-1:0]};
        avail_q   <= '0;
        fill_q    <= al_end != '0;
        gen_q     <= al_gen;
        pend_q    <= '0;
        closing_q <= 1'b0;
        wb_q      <= 1'b0;
        closed_q  <= 1'b0;
        att_q     <= al_attached;
        dref_q    <= al_dref;
        hrow_q    <= ROWS_POW2 ? al_group[RIN_W-1:0] : '0;
        hlow_q    <= al_group[3:0];
        frem_q    <= al_nfill;
        fopen_q   <= '0;
        fbeat_q   <= '0;
        fend_q    <= al_end[2:0];
      end else begin
        // Append commit
        if (commit_here) begin
          end_q <= end_next;
          if (end_q[WIN_W-1:0] == '1) hless_q <= end_q[LINE_W-1:WIN_W];
          if (new_group) begin
            hrow_q  <= row_step(hrow_q);
            hlow_q  <= hlow_q + 1'b1;
            if (fopen_q != FCNT_W'(SLOT_ROWS)) fopen_q <= fopen_q + 1'b1;
          end
          avail_q <= avail_step;
          first_q <= first_step;
        end
        pend_q <= (pend_q | (commit_here ? NUM_BANKS'(1) << end_q[2:0] : '0)) & ~clear;

        // Fill progress
        if (beat_here) begin
          fbeat_q <= fbeat_q + 1'b1;
          if (fill_beat.last) frem_q <= frem_q - 1'b1;
          if (fill_beat.error) begin
            closing_q <= 1'b1;
            wb_q      <= !dict_q;
          end
        end
        if (fin_here) begin
          fill_q  <= 1'b0;
          avail_q <= avail_done;
          first_q <= first_done;
        end

        // Flow commands, in the cycle after their decision
        if (done.valid && done.flow_op && valid_q && !dict_q && owner_q == done.flow) begin
          if (done.closed) begin
            closing_q <= 1'b1;
            wb_q      <= 1'b1;
            closed_q  <= 1'b1;
          end
          if (DICT_SHARING && done.attached) begin
            att_q  <= 1'b1;
            dref_q <= done.dict_ref;
          end
          if (DICT_SHARING && done.detached) begin
            att_q  <= 1'b0;
          end
        end

        // Dictionary frees
        if (dir_valid && dir_dict_hit[s]) begin
          closing_q <= 1'b1;
        end

        if (release_here) valid_q <= 1'b0;
      end
    end

    assign s_valid[s]   = valid_q;
    assign s_dict[s]    = dict_q;
    assign s_fill[s]    = fill_q;
    assign s_closing[s] = closing_q;
    assign s_wb[s]      = wb_q;
    assign s_closed[s]  = closed_q;
    assign s_att[s]     = att_q;
    assign s_owner[s]   = owner_q;
    assign s_base[s]    = base_q;
    assign s_end[s]     = end_q;
    assign s_hless[s]   = hless_q;
    assign s_first[s]   = first_q;
    assign s_gen[s]     = gen_q;
    assign s_pend[s]    = pend_q;
    assign s_hrow[s]    = hrow_q;
    assign s_hlow[s]    = hlow_q;
    assign s_dref[s]    = dref_q;
    assign s_frem[s]    = frem_q;
    assign s_fopen[s]   = fopen_q;
    assign s_fbeat[s]   = fbeat_q;
    assign s_fend[s]    = fend_q;
    assign s_arow[s]    = ROW0 + ROW_W'(new_group ? row_step(hrow_q) : hrow_q);
  end

  // ==========================================================================
  // Miss handler lookups
  // ==========================================================================

  logic [NUM_SLOTS-1:0] ms_match;
  logic [NUM_SLOTS-1:0] ms_dict_match;
  logic [SLOT_W:0]      dict_count;
  logic [SLOT_W:0]      dict_count_q;

  // A closing slot keeps matching its flow until the write-back only after a
  // fill error. A slot closed by CLOSE is left out, so a flow reopened before
  // that write-back is classified against its new context and gets a slot of
  // its own.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_ms
    assign ms_match[s]      = s_valid[s] && !s_dict[s] && s_owner[s] == ms_flow
                              && (!s_closing[s] || (s_wb[s] && !s_closed[s]));
    assign ms_dict_match[s] = DICT_SHARING && s_valid[s] && s_dict[s]
                              && s_owner[s][DICT_REF_W-1:0] == ms_dref;
  end

  always_comb begin
    ms_end = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (ms_match[s]) ms_end |= s_end[s];
    end
    if (al_valid && !al_dict && al_owner == ms_flow) ms_end = al_end;
  end

  assign ms_has_slot = |ms_match || (al_valid && !al_dict && al_owner == ms_flow);
  assign ms_has_dict = |ms_dict_match
                       || (al_valid && al_dict && al_owner[DICT_REF_W-1:0] == ms_dref);

  always_comb begin
    dict_count = '0;
    for (int s = 0; s < NUM_SLOTS; s++) dict_count += (SLOT_W+1)'(s_valid[s] && s_dict[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) dict_count_q <= '0;
    else        dict_count_q <= dict_count;
  end

  assign ms_dict_room = DICT_SHARING && dict_count_q < (SLOT_W+1)'(MAX_DICT_SLOTS);

  // Victim fields
  always_comb begin
    vic_valid      = 1'b0;
    vic_holds_flow = 1'b0;
    vic_owner      = '0;
    vic_end        = '0;
    vic_gen        = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (victim[s]) begin
        vic_valid      |= s_valid[s];
        vic_holds_flow |= s_valid[s] && !s_dict[s] && (!s_closing[s] || s_wb[s]);
        vic_owner      |= s_owner[s];
        vic_end        |= s_end[s];
        vic_gen        |= s_gen[s] + 1'b1;
      end
    end
  end

  assign vic_slot   = encode(victim);
  assign peek_owner = s_owner[peek_slot];
  assign peek_end   = s_end[peek_slot];

endmodule
