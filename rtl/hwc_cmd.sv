// ============================================================================
// hwc_cmd.sv : command unit, context and dedupe updates
// ============================================================================

module hwc_cmd
  import hwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  clearing,

  // Command port
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [CMD_W-1:0]      cmd_data,

  // Context table port
  output logic                  ctx_req_valid,
  output logic [FLOW_W-1:0]     ctx_req_flow,
  input  logic                  ctx_req_grant,
  input  logic [CTX_W-1:0]      ctx_rd_data,
  output logic                  ctx_wr_en,
  output logic [CTX_W-1:0]      ctx_wr_data,

  // Dedupe table port
  output logic                  dd_req_valid,
  output logic [DICT_REF_W-1:0] dd_req_index,
  input  logic                  dd_req_grant,
  input  logic [DEDUPE_W-1:0]   dd_rd_data,
  output logic                  dd_wr_en,
  output logic [DEDUPE_W-1:0]   dd_wr_data,

  // Directory notices
  output logic                  dir_valid,
  input  logic                  dir_ready,
  output dir_cmd_t              dir_cmd,

  // Order against lane requests
  output logic [SEQ_W-1:0]      cmd_seq,
  output cmd_flow_t [IN_FLIGHT-1:0] in_flight,
  output cmd_flow_t [2:0]       ctx_unwritten,
  output cmd_done_t             done,
  output logic [FLOW_W-1:0]     order_flow,
  output logic [SEQ_W-1:0]      order_seq,
  input  logic                  ap_older_same,
  input  logic                  late_any,
  input  logic                  late_open_same,
  input  logic                  late_dict_same,
  input  logic                  late_new_open,
  input  logic                  late_new_dict,

  // Events
  output logic                  ev_cmd,
  output logic                  ev_cmd_error,
  output cmd_err_e              err_code,
  output logic [CMD_W-1:0]      err_cmd
);

  localparam int NOTICES   = 16;
  localparam int NOTICE_W  = $clog2(NOTICES);
  localparam int SHARED_W  = CTX_W - CTX_DREF_LSB;

  // ==========================================================================
  // Command fields
  // ==========================================================================

  typedef struct packed {
    logic open_op;
    logic close_op;
    logic load_op;
    logic attach_op;
    logic detach_op;
    logic drop_op;
    logic bad_op;
  } kind_t;

  function automatic kind_t decode(input logic [CMD_W-1:0] command);
    kind_t kind;
    kind.open_op   = command[63:60] == CMD_OPEN;
    kind.close_op  = command[63:60] == CMD_CLOSE;
    kind.load_op   = command[63:60] == CMD_DICT_LOAD;
    kind.attach_op = command[63:60] == CMD_ATTACH;
    kind.detach_op = command[63:60] == CMD_DETACH;
    kind.drop_op   = command[63:60] == CMD_DICT_DROP;
    kind.bad_op    = command[63:60] > CMD_DICT_DROP;
    return kind;
  endfunction

  function automatic logic uses_ctx(input kind_t kind);
    return kind.open_op || kind.close_op || kind.attach_op || kind.detach_op;
  endfunction

  // ATTACH, DICT_LOAD and DICT_DROP read the dedupe entry with the context
  function automatic logic uses_dd(input kind_t kind);
    return kind.attach_op || kind.load_op || kind.drop_op;
  endfunction

  // CLOSE and DETACH read it a cycle later, at the context's reference
  function automatic logic uses_deref(input kind_t kind);
    return kind.close_op || kind.detach_op;
  endfunction

  function automatic logic [DICT_REF_W-1:0] dict_index(input logic [CMD_W-1:0] command);
    return (command[63:60] == CMD_ATTACH) ? command[33:24] : command[45:36];
  endfunction

  function automatic logic [DD_TAG_W-1:0] dict_tag(input logic [CMD_W-1:0] command);
    return (command[63:60] == CMD_ATTACH) ? command[47:34] : command[59:46];
  endfunction

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries, so that cmd_ready comes from a flop and still allows one
  // command a cycle.
  logic             s0_valid;
  logic [CMD_W-1:0] s0_cmd;
  logic [SEQ_W-1:0] s0_seq;
  logic             skid_valid;
  logic [CMD_W-1:0] skid_cmd;
  logic [SEQ_W-1:0] skid_seq;
  logic [SEQ_W-1:0] seq_q;
  logic             room;
  logic             take;
  logic             s0_advance;

  assign cmd_ready = room && enable && !clearing;
  assign take      = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_cmd     <= '0;
      s0_seq     <= '0;
      skid_valid <= 1'b0;
      skid_cmd   <= '0;
      skid_seq   <= '0;
      seq_q      <= '0;
      room       <= 1'b0;
    end else begin
      logic s0_valid_next;
      logic skid_valid_next;

      s0_valid_next   = s0_valid;
      skid_valid_next = skid_valid;
      if (s0_advance) begin
        if (skid_valid) begin
          s0_cmd          <= skid_cmd;
          s0_seq          <= skid_seq;
          skid_valid_next = take;
          if (take) begin
            skid_cmd <= cmd_data;
            skid_seq <= seq_q;
          end
        end else begin
          s0_valid_next = take;
          if (take) begin
            s0_cmd <= cmd_data;
            s0_seq <= seq_q;
          end
        end
      end else if (take) begin
        if (s0_valid) begin
          skid_valid_next = 1'b1;
          skid_cmd        <= cmd_data;
          skid_seq        <= seq_q;
        end else begin
          s0_valid_next = 1'b1;
          s0_cmd        <= cmd_data;
          s0_seq        <= seq_q;
        end
      end
      if (take) seq_q <= seq_q + 1'b1;

      s0_valid   <= s0_valid_next;
      skid_valid <= skid_valid_next;
      room       <= !(s0_valid_next && skid_valid_next);
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // A table access is decided two cycles after it is issued, when the old
  // word comes back from the table's data register. A command issues its
  // accesses in the request stage, waits in the access stage and decides in
  // the decision stage. A CLOSE or DETACH issues its dedupe access in the
  // decision stage and decides it two cycles later.

  // Request stage
  kind_t                 s0_kind;
  logic [FLOW_W-1:0]     s0_flow;
  logic [DICT_REF_W-1:0] s0_index;
  logic                  s0_ctx_user;
  logic                  s0_dd_user;

  assign s0_kind     = decode(s0_cmd);
  assign s0_flow     = s0_cmd[59:48];
  assign s0_index    = dict_index(s0_cmd);
  assign s0_ctx_user = s0_valid && uses_ctx(s0_kind);
  assign s0_dd_user  = s0_valid && uses_dd(s0_kind);

  // Access stage. The kind and the table users are decoded as a command
  // enters the access stage and move on with it, which keeps the decode off
  // the request paths.
  logic                  sa_valid;
  logic [CMD_W-1:0]      sa_cmd;
  logic                  sa_ctx_granted;
  logic                  sa_ctx_last;
  logic                  sa_ctx_dirty;
  logic                  sa_dd_granted;
  logic                  sa_dd_last;
  logic                  sa_dd_dirty;
  logic                  sa_ctx_use;
  logic                  sa_dd_use;
  kind_t                 sa_kind;
  logic [FLOW_W-1:0]     sa_flow;
  logic [DICT_REF_W-1:0] sa_index;
  logic                  sa_ctx_user;
  logic                  sa_dd_user;
  logic [SEQ_W-1:0]      sa_seq;

  assign sa_flow     = sa_cmd[59:48];
  assign sa_index    = dict_index(sa_cmd);
  assign sa_ctx_user = sa_valid && sa_ctx_use;
  assign sa_dd_user  = sa_valid && sa_dd_use;

  // Decision stage
  logic                  s1_valid;
  logic                  s1_first;
  logic [CMD_W-1:0]      s1_cmd;
  logic                  s1_ctx_granted;
  logic                  s1_ctx_last;
  logic                  s1_ctx_dirty;
  logic                  s1_dd_granted;
  logic                  s1_dd_last;
  logic                  s1_dd_dirty;
  logic                  s1_ctx_use;
  logic                  s1_dd_use;
  logic [DICT_REF_W-1:0] s1_deref_held;
  logic                  s1_need_held;
  cmd_err_e              s1_error_held;
  kind_t                 s1_kind;
  logic [FLOW_W-1:0]     s1_flow;
  logic [DICT_REF_W-1:0] s1_index;
  logic                  s1_ctx_user;
  logic                  s1_dd_user;
  logic                  s1_deref_op;
  logic [SEQ_W-1:0]      s1_seq;

  assign s1_flow     = s1_cmd[59:48];
  assign s1_index    = dict_index(s1_cmd);
  assign s1_ctx_user = s1_valid && s1_first && s1_ctx_use;
  assign s1_dd_user  = s1_valid && s1_first && s1_dd_use;
  assign s1_deref_op = s1_valid && uses_deref(s1_kind);

  // Report stage
  logic                  s2_valid;
  logic [CMD_W-1:0]      s2_cmd;
  cmd_err_e              s2_error;
  logic                  s2_notice_valid;
  dir_cmd_t              s2_notice;
  logic                  s2_deref_needed;
  logic [DICT_REF_W-1:0] s2_deref_index;
  logic                  s2_dd_granted;
  logic                  s2_dd_last;
  logic                  s2_dd_dirty;
  logic                  s2_load_free;
  logic                  s2_deref;

  assign s2_deref = s2_valid && s2_deref_needed;

  // Dereference decided a cycle after the report
  logic                  late_valid;
  logic [DICT_REF_W-1:0] late_index;
  logic [FLOW_W-1:0]     late_flow;
  logic                  late_granted;
  logic                  late_last;
  logic                  late_dirty;

  // Dereference that missed its issue in the decision stage. The command
  // moves on and the reference count is taken from here, so that no hold
  // reaches back to the request stage in the cycle of the grant.
  logic                  retry_valid;
  logic [DICT_REF_W-1:0] retry_index;
  logic [FLOW_W-1:0]     retry_flow;
  logic                  retry_wait;
  logic [DICT_REF_W-1:0] retry_wait_index;
  logic [FLOW_W-1:0]     retry_wait_flow;
  logic                  retry_wait_granted;
  logic                  retry_wait_last;
  logic                  retry_wait_dirty;
  logic                  retry_decide;
  logic [DICT_REF_W-1:0] retry_decide_index;
  logic [FLOW_W-1:0]     retry_decide_flow;
  logic                  retry_decide_granted;
  logic                  retry_decide_last;
  logic                  retry_decide_dirty;

  // Reference count decision, from the late stage or from the retry
  logic                  deref_decide;
  logic [DICT_REF_W-1:0] deref_decide_index;
  logic                  deref_decide_granted;
  logic                  deref_decide_last;
  logic                  deref_decide_dirty;

  assign deref_decide         = late_valid || retry_decide;
  assign deref_decide_index   = retry_decide ? retry_decide_index   : late_index;
  assign deref_decide_granted = retry_decide ? retry_decide_granted : late_granted;
  assign deref_decide_last    = retry_decide ? retry_decide_last    : late_last;
  assign deref_decide_dirty   = retry_decide ? retry_decide_dirty   : late_dirty;

  // The request stage asks only when nothing registered holds it. After a
  // grant it could not use it waits a cycle, because that grant blocks its
  // macro for the next cycle, and an ATTACH would otherwise take the context
  // and dedupe macros in turn for ever.
  logic s0_asks;
  logic order_wait;
  logic backoff;
  logic notice_room;
  logic dict_barrier;
  logic load_ahead;

  assign load_ahead = (sa_valid && (sa_kind.load_op || sa_kind.drop_op))
                   || (s2_valid && s2_load_free);
  assign s0_asks    = !backoff
                   && !retry_valid
                   && !(s1_valid && !s1_first)
                   && notice_room
                   && !(s0_kind.attach_op && (dict_barrier || load_ahead))
                   && !order_wait;

  // ==========================================================================
  // Order against lane requests
  // ==========================================================================

  // Lane requests are never waited for in general. The lanes hold a request
  // while an older command of its flow is in flight, and take the state
  // before a younger one from its decision. A CLOSE waits only for the
  // older appends of its flow, and the commands below wait for reads that
  // still need a window or dictionary that a CLOSE or DETACH of their flow
  // or dictionary has left. The append compare is not registered, so it
  // only holds the advance and the CLOSE still asks for its macro.
  logic s0_checked;
  logic close_ahead;
  logic detach_ahead;
  logic deref_done_ahead;
  logic append_wait;
  logic open_wait;
  logic attach_wait;
  logic dict_wait;

  assign order_flow = s0_flow;
  assign order_seq  = s0_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) s0_checked <= 1'b0;
    else        s0_checked <= s0_valid && !s0_advance;
  end

  // CLOSE and DETACH of the same flow between the request stage and the
  // lanes, whose marks the lanes do not show yet
  assign close_ahead  = (sa_valid && sa_kind.close_op && sa_flow == s0_flow)
                     || (s1_valid && s1_first && s1_kind.close_op && s1_flow == s0_flow)
                     || (done.valid && done.closed && done.flow == s0_flow);
  assign detach_ahead = close_ahead
                     || (sa_valid && sa_kind.detach_op && sa_flow == s0_flow)
                     || (s1_valid && s1_first && s1_kind.detach_op && s1_flow == s0_flow)
                     || (done.valid && done.detached && done.flow == s0_flow);
  assign deref_done_ahead = done.valid && (done.closed || done.detached);

  // Left reads
  // The lanes show a read that a decision leaves two cycles after it, and
  // the flow and dictionary reference of that decision are kept for them.
  // The list is emptied once the lanes hold no left read at all. The lanes'
  // compare with the request stage's flow is a cycle old, so a listed flow
  // spends one cycle in the request stage before that compare clears it.
  localparam int LEFT_N = 4;

  typedef struct packed {
    logic                  valid;
    logic                  own;
    logic                  dict;
    logic [FLOW_W-1:0]     flow;
    logic [DICT_REF_W-1:0] dref;
  } left_t;

  logic [DICT_REF_W-1:0] done_dref;
  logic [FLOW_W-1:0]     new_flow;
  logic [DICT_REF_W-1:0] new_dref;
  left_t [LEFT_N-1:0]    left_q;
  logic                  left_over_q;
  logic                  left_open;
  logic                  left_attach;
  logic                  left_index;
  logic                  left_free;

  always_comb begin
    left_open   = left_over_q || (late_new_open && new_flow == s0_flow);
    left_attach = left_over_q || (late_new_dict && new_flow == s0_flow);
    left_index  = left_over_q || (late_new_dict && new_dref == s0_index);
    left_free   = 1'b0;
    for (int i = 0; i < LEFT_N; i++) begin
      if (left_q[i].valid && left_q[i].own && left_q[i].flow == s0_flow)
        left_open = 1'b1;
      if (left_q[i].valid && left_q[i].dict && left_q[i].flow == s0_flow)
        left_attach = 1'b1;
      if (left_q[i].valid && left_q[i].dict && left_q[i].dref == s0_index)
        left_index = 1'b1;
      if (!left_q[i].valid)
        left_free = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    logic left_taken;
    if (!rst_n || !late_any) begin
      left_q      <= '0;
      left_over_q <= 1'b0;
    end else if (late_new_open || late_new_dict) begin
      if (!left_free) left_over_q <= 1'b1;
      left_taken = 1'b0;
      for (int i = 0; i < LEFT_N; i++) begin
        if (!left_q[i].valid && !left_taken) begin
          left_taken      = 1'b1;
          left_q[i].valid <= 1'b1;
          left_q[i].own   <= late_new_open;
          left_q[i].dict  <= late_new_dict;
          left_q[i].flow  <= new_flow;
          left_q[i].dref  <= new_dref;
        end
      end
    end
  end

  assign append_wait = s0_valid && s0_kind.close_op && ap_older_same;
  assign open_wait   = s0_kind.open_op
                    && (close_ahead || (left_open && (!s0_checked || late_open_same)));
  assign attach_wait = s0_kind.attach_op
                    && (detach_ahead || (left_attach && (!s0_checked || late_dict_same)));
  assign dict_wait   = (s0_kind.load_op || s0_kind.drop_op) && (deref_done_ahead || left_index);
  assign order_wait  = s0_valid && (open_wait || attach_wait || dict_wait);

  // Flow commands not yet decided, or decided in the last cycle
  assign cmd_seq = seq_q;

  assign in_flight[0].valid = skid_valid && uses_ctx(decode(skid_cmd));
  assign in_flight[0].seq   = skid_seq;
  assign in_flight[0].flow  = skid_cmd[59:48];
  assign in_flight[1].valid = s0_ctx_user;
  assign in_flight[1].seq   = s0_seq;
  assign in_flight[1].flow  = s0_flow;
  assign in_flight[2].valid = sa_ctx_user;
  assign in_flight[2].seq   = sa_seq;
  assign in_flight[2].flow  = sa_flow;
  assign in_flight[3].valid = s1_valid && s1_first && s1_ctx_use;
  assign in_flight[3].seq   = s1_seq;
  assign in_flight[3].flow  = s1_flow;
  assign in_flight[4].valid = done.valid && done.flow_op;
  assign in_flight[4].seq   = done.seq;
  assign in_flight[4].flow  = done.flow;

  // ==========================================================================
  // Words in flight
  // ==========================================================================

  // The last word is the one decided in the previous cycle. A word decided
  // without a grant of its own is dirty until a flush writes it, and at most
  // one entry of each table is dirty or on its way to be.
  logic                  last_ctx_whole;
  logic [CTX_W-1:0]      last_ctx;
  logic                  dirty_ctx_valid;
  logic                  dirty_ctx_whole;
  logic [FLOW_W-1:0]     dirty_ctx_flow;
  logic [CTX_W-1:0]      dirty_ctx;
  logic                  ctx_flush_request;
  logic                  ctx_flush_wait;
  logic                  ctx_flush;
  logic [DEDUPE_W-1:0]   last_dd;
  logic                  dirty_dd_valid;
  logic [DICT_REF_W-1:0] dirty_dd_index;
  logic [DEDUPE_W-1:0]   dirty_dd;
  logic                  dd_flush_request;
  logic                  dd_flush_wait;
  logic                  dd_flush;

  // Context accesses: issued last cycle, deciding now, and any entry still
  // waiting for its write
  logic                  ctx_next;
  logic                  ctx_pending;

  assign ctx_next         = sa_ctx_user;
  assign ctx_pending      = dirty_ctx_valid
                         || (sa_ctx_user && !sa_ctx_granted)
                         || (s1_ctx_user && !s1_ctx_granted);

  // Dedupe accesses, the same three views
  logic                  dd_next;
  logic [DICT_REF_W-1:0] dd_next_index;
  logic                  dd_next_granted;
  logic                  dd_now;
  logic [DICT_REF_W-1:0] dd_now_index;
  logic                  dd_now_granted;
  logic                  dd_pending;
  logic [DICT_REF_W-1:0] dd_pending_index;

  always_comb begin
    dd_next         = 1'b0;
    dd_next_index   = sa_index;
    dd_next_granted = sa_dd_granted;
    if (sa_dd_user) begin
      dd_next = 1'b1;
    end else if (s2_deref) begin
      dd_next         = 1'b1;
      dd_next_index   = s2_deref_index;
      dd_next_granted = s2_dd_granted;
    end else if (retry_wait) begin
      dd_next         = 1'b1;
      dd_next_index   = retry_wait_index;
      dd_next_granted = retry_wait_granted;
    end
  end

  assign dd_now           = s1_dd_user || deref_decide;
  assign dd_now_index     = s1_dd_user ? s1_index : deref_decide_index;
  assign dd_now_granted   = s1_dd_user ? s1_dd_granted : deref_decide_granted;
  assign dd_pending       = dirty_dd_valid
                         || (dd_next && !dd_next_granted)
                         || (dd_now && !dd_now_granted);
  assign dd_pending_index = (dd_next && !dd_next_granted) ? dd_next_index
                          : (dd_now && !dd_now_granted)   ? dd_now_index
                          :                                 dirty_dd_index;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [CTX_W-1:0]      ctx_old;
  logic [DEDUPE_W-1:0]   dd_old;
  logic                  ctx_open;
  logic                  ctx_attached;
  logic [DICT_REF_W-1:0] ctx_dref;
  logic                  tag_match;
  logic                  refs_zero;
  logic                  refs_full;
  logic [DD_REFS_W-1:0]  dd_refs;
  cmd_err_e              error;
  logic                  open_ok;
  logic                  close_ok;
  logic                  attach_ok;
  logic                  detach_ok;
  logic                  load_ok;
  logic                  drop_ok;
  logic [CTX_W-1:0]      ctx_new;
  logic                  ctx_whole;
  logic [DEDUPE_W-1:0]   dd_new;
  logic                  load_free;

  assign ctx_old      = s1_ctx_last ? last_ctx : s1_ctx_dirty ? dirty_ctx : ctx_rd_data;
  assign dd_old       = s1_dd_last ? last_dd : s1_dd_dirty ? dirty_dd : dd_rd_data;
  assign ctx_open     = ctx_old[CTX_OPEN];
  assign ctx_attached = ctx_old[CTX_ATTACHED];
  assign ctx_dref     = ctx_old[CTX_DREF_LSB +: DICT_REF_W];
  assign dd_refs      = dd_old[DD_REFS_LSB +: DD_REFS_W];
  assign tag_match    = dd_old[DD_VALID] && dd_old[DD_TAG_LSB +: DD_TAG_W] == dict_tag(s1_cmd);
  assign refs_zero    = dd_refs == '0;
  assign refs_full    = dd_refs == '1;

  always_comb begin
    error = CERR_NONE;
    if (s1_kind.bad_op) begin
      error = CERR_OPCODE;
    end else if (s1_kind.open_op && ctx_open) begin
      error = CERR_OPENED;
    end else if ((s1_kind.close_op || s1_kind.attach_op || s1_kind.detach_op) && !ctx_open) begin
      error = CERR_CLOSED;
    end else if (s1_kind.detach_op && !ctx_attached) begin
      error = CERR_DETACHED;
    end else if (s1_kind.attach_op && ctx_attached) begin
      error = CERR_ATTACHED;
    end else if ((s1_kind.attach_op || s1_kind.drop_op) && !tag_match) begin
      error = CERR_NO_DICT;
    end else if (s1_kind.attach_op && refs_full) begin
      error = CERR_REFS_FULL;
    end else if ((s1_kind.load_op || s1_kind.drop_op) && !refs_zero) begin
      error = CERR_DICT_BUSY;
    end else if (s1_kind.load_op && dd_old[DD_VALID] && !tag_match) begin
      error = CERR_DICT_BUSY;
    end
  end

  // Acceptance by command, so that each field waits only on its own checks
  assign open_ok   = s1_kind.open_op && !ctx_open;
  assign close_ok  = s1_kind.close_op && ctx_open;
  assign attach_ok = s1_kind.attach_op && ctx_open && !ctx_attached && tag_match && !refs_full;
  assign detach_ok = s1_kind.detach_op && ctx_open && ctx_attached;
  assign load_ok   = s1_kind.load_op && refs_zero && (!dd_old[DD_VALID] || tag_match);
  assign drop_ok   = s1_kind.drop_op && tag_match && refs_zero;

  // New context word
  always_comb begin
    ctx_new = ctx_old;
    if (open_ok) begin
      ctx_new                             = '0;
      ctx_new[CTX_OPEN]                   = 1'b1;
      ctx_new[CTX_END_LSB +: LINE_W]      = s1_cmd[30:12];
      ctx_new[CTX_BASE_LSB +: CTX_BASE_W] = s1_cmd[47:31];
    end
    if (close_ok) begin
      ctx_new[CTX_OPEN]     = 1'b0;
      ctx_new[CTX_ATTACHED] = 1'b0;
    end
    if (attach_ok) begin
      ctx_new[CTX_ATTACHED]               = 1'b1;
      ctx_new[CTX_DREF_LSB +: DICT_REF_W] = s1_index;
    end
    if (detach_ok) begin
      ctx_new[CTX_ATTACHED] = 1'b0;
    end
  end

  // Commands own the open, attached and reference fields, and OPEN owns the
  // whole word. A write keeps the rest as read at its grant, so a slot or end
  // written by the miss handler meanwhile is not lost. A word taken from one
  // that is not yet in the table stays whole if that one was.
  assign ctx_whole = open_ok
                  || (s1_ctx_last && last_ctx_whole)
                  || (s1_ctx_dirty && dirty_ctx_whole);

  // The decided word as ctx_merge(ctx_rd_data, ctx_new, ctx_whole) gives it,
  // with the open check as the last select of the kept bits, because it
  // waits on the table's word.
  logic [CTX_W-1:0]        ctx_opened;
  logic [CTX_DREF_LSB-1:0] ctx_kept;
  logic [CTX_W-1:0]        ctx_decided;

  always_comb begin
    ctx_opened                             = '0;
    ctx_opened[CTX_END_LSB +: LINE_W]      = s1_cmd[30:12];
    ctx_opened[CTX_BASE_LSB +: CTX_BASE_W] = s1_cmd[47:31];
    if (s1_ctx_last && last_ctx_whole) begin
      ctx_kept = last_ctx[CTX_DREF_LSB-1:0];
    end else if (s1_ctx_dirty && dirty_ctx_whole) begin
      ctx_kept = dirty_ctx[CTX_DREF_LSB-1:0];
    end else begin
      ctx_kept = ctx_rd_data[CTX_DREF_LSB-1:0];
    end
    ctx_decided = {ctx_new[CTX_W-1:CTX_DREF_LSB], open_ok ? ctx_opened[CTX_DREF_LSB-1:0] : ctx_kept};
  end

  function automatic logic [CTX_W-1:0] ctx_merge(input logic [CTX_W-1:0] current,
                                                 input logic [CTX_W-1:0] update,
                                                 input logic             whole);
    return whole ? update : {update[CTX_W-1:CTX_DREF_LSB], current[CTX_W-SHARED_W-1:0]};
  endfunction

  // New dedupe entry
  always_comb begin
    dd_new = dd_old;
    if (attach_ok) begin
      dd_new[DD_REFS_LSB +: DD_REFS_W] = dd_refs + 1'b1;
    end
    if (load_ok) begin
      dd_new                           = '0;
      dd_new[DD_VALID]                 = 1'b1;
      dd_new[DD_TAG_LSB +: DD_TAG_W]   = s1_cmd[59:46];
      dd_new[DD_BASE_LSB +: DD_BASE_W] = s1_cmd[35:12];
      dd_new[DD_LEN_LSB +: DD_LEN_W]   = {1'b0, s1_cmd[11:0]} + 1'b1;
    end
    if (drop_ok) begin
      dd_new = '0;
    end
  end

  assign load_free = (load_ok && dd_old[DD_VALID]) || drop_ok;

  // Dedupe reference of CLOSE and DETACH, from the context or held for a retry
  logic [DICT_REF_W-1:0] deref_index;
  logic                  deref_needed;
  logic                  deref_active;

  assign deref_index  = s1_first ? ctx_dref : s1_deref_held;
  assign deref_needed = s1_first ? ((close_ok || detach_ok) && ctx_attached) : s1_need_held;
  assign deref_active = s1_deref_op && deref_needed && !retry_valid;

  // Results of the first cycle, kept while a dereference waits for the retry
  cmd_err_e s1_error;
  logic     s1_notice;

  assign s1_error  = s1_first ? error : s1_error_held;
  assign s1_notice = s1_first && load_free;

  // ==========================================================================
  // Context port
  // ==========================================================================

  // An access to a flow whose newest word is not yet readable in the table
  // takes that word instead and goes without a grant. It may do so only
  // while no other flow waits for a flush.
  logic s0_ctx_same_next;
  logic s0_ctx_must_take;
  logic s0_ctx_can_take;
  logic s0_ctx_request;
  logic s0_ctx_granted;
  logic s0_ctx_ready;

  // The flow is compared with each word in flight at once, and the pending
  // one is picked after the compares, to keep the request path short.
  logic s0_same_sa;
  logic s0_same_s1;
  logic s0_same_dirty;
  logic s0_same_pending;

  assign s0_same_sa      = sa_flow == s0_flow;
  assign s0_same_s1      = s1_flow == s0_flow;
  assign s0_same_dirty   = dirty_ctx_flow == s0_flow;
  assign s0_same_pending = (sa_ctx_user && !sa_ctx_granted) ? s0_same_sa
                         : (s1_ctx_user && !s1_ctx_granted) ? s0_same_s1
                         :                                    dirty_ctx_valid && s0_same_dirty;

  assign s0_ctx_same_next = ctx_next && s0_same_sa;
  assign s0_ctx_must_take = s0_ctx_same_next || s0_same_pending;
  assign s0_ctx_can_take  = (s0_ctx_same_next
                             || (dirty_ctx_valid && s0_same_dirty
                                 && !(s1_ctx_user && !s1_ctx_granted && s0_same_s1)))
                         && (!ctx_pending || s0_same_pending);
  assign ctx_flush_request = dirty_ctx_valid && !ctx_flush_wait && !ctx_flush;
  assign s0_ctx_request    = s0_ctx_user && s0_asks && !s0_ctx_must_take && !ctx_flush_request;
  assign s0_ctx_granted    = ctx_req_grant && s0_ctx_request;
  assign s0_ctx_ready      = !s0_ctx_user || (s0_ctx_must_take ? s0_ctx_can_take : s0_ctx_granted);

  assign ctx_req_valid = ctx_flush_request || s0_ctx_request;
  assign ctx_req_flow  = ctx_flush_request ? dirty_ctx_flow : s0_flow;
  assign ctx_wr_en     = (s1_ctx_user && s1_ctx_granted) || ctx_flush;
  assign ctx_wr_data   = ctx_flush ? ctx_merge(ctx_rd_data, dirty_ctx, dirty_ctx_whole) : ctx_decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ctx_whole  <= 1'b0;
      dirty_ctx_valid <= 1'b0;
      dirty_ctx_whole <= 1'b0;
      dirty_ctx_flow  <= '0;
      ctx_flush_wait  <= 1'b0;
      ctx_flush       <= 1'b0;
    end else begin
      if (s1_ctx_user) begin
        last_ctx_whole <= ctx_whole && !s1_ctx_granted;
      end
      if (s1_ctx_user && !s1_ctx_granted) begin
        dirty_ctx_valid <= 1'b1;
        dirty_ctx_whole <= ctx_whole;
        dirty_ctx_flow  <= s1_flow;
      end else if (ctx_flush) begin
        dirty_ctx_valid <= 1'b0;
      end
      ctx_flush_wait <= ctx_req_grant && ctx_flush_request;
      ctx_flush      <= ctx_flush_wait;
    end
  end

  // The words are read only under s1_ctx_last and dirty_ctx_valid, so they
  // go without reset and keep it off the decision path.
  always_ff @(posedge clk) begin
    if (s1_ctx_user) begin
      last_ctx <= ctx_new;
    end
    if (s1_ctx_user && !s1_ctx_granted) begin
      dirty_ctx <= ctx_new;
    end
  end

  // ==========================================================================
  // Dedupe port
  // ==========================================================================

  // The same rule for each of the three dedupe requesters: the request stage,
  // the dereference of the decision stage and the retry.
  function automatic logic dd_must_take(input logic [DICT_REF_W-1:0] index,
                                        input logic                  next,
                                        input logic [DICT_REF_W-1:0] next_index,
                                        input logic                  pending,
                                        input logic [DICT_REF_W-1:0] pending_index);
    return (next && next_index == index) || (pending && pending_index == index);
  endfunction

  function automatic logic dd_can_take(input logic [DICT_REF_W-1:0] index,
                                       input logic                  next,
                                       input logic [DICT_REF_W-1:0] next_index,
                                       input logic                  now_dirty,
                                       input logic [DICT_REF_W-1:0] now_index,
                                       input logic                  dirty,
                                       input logic [DICT_REF_W-1:0] dirty_index,
                                       input logic                  pending,
                                       input logic [DICT_REF_W-1:0] pending_index);
    return ((next && next_index == index)
            || (dirty && dirty_index == index && !(now_dirty && now_index == index)))
        && (!pending || pending_index == index);
  endfunction

  logic                  dd_now_dirty;
  logic                  s0_dd_same_next;
  logic                  s0_dd_must_take;
  logic                  s0_dd_can_take;
  logic                  s0_dd_request;
  logic                  s0_dd_granted;
  logic                  s0_dd_ready;
  logic                  deref_same_next;
  logic                  deref_must_take;
  logic                  deref_can_take;
  logic                  deref_request;
  logic                  deref_granted;
  logic                  deref_done;
  logic                  retry_same_next;
  logic                  retry_must_take;
  logic                  retry_can_take;
  logic                  retry_request;
  logic                  retry_granted;
  logic                  retry_done;
  logic                  s1_hold;
  logic [DEDUPE_W-1:0]   dd_deref_old;
  logic [DD_REFS_W-1:0]  deref_refs;
  logic [DEDUPE_W-1:0]   dd_deref_new;
  logic                  deref_free;

  assign dd_now_dirty = dd_now && !dd_now_granted;

  assign s0_dd_same_next = dd_next && dd_next_index == s0_index;
  assign s0_dd_must_take = dd_must_take(s0_index, dd_next, dd_next_index, dd_pending, dd_pending_index);
  assign s0_dd_can_take  = dd_can_take(s0_index, dd_next, dd_next_index, dd_now_dirty, dd_now_index,
                                       dirty_dd_valid, dirty_dd_index, dd_pending, dd_pending_index);
  assign deref_same_next = dd_next && dd_next_index == deref_index;
  assign deref_must_take = dd_must_take(deref_index, dd_next, dd_next_index, dd_pending, dd_pending_index);
  assign deref_can_take  = dd_can_take(deref_index, dd_next, dd_next_index, dd_now_dirty, dd_now_index,
                                       dirty_dd_valid, dirty_dd_index, dd_pending, dd_pending_index);
  assign retry_same_next = dd_next && dd_next_index == retry_index;
  assign retry_must_take = dd_must_take(retry_index, dd_next, dd_next_index, dd_pending, dd_pending_index);
  assign retry_can_take  = dd_can_take(retry_index, dd_next, dd_next_index, dd_now_dirty, dd_now_index,
                                       dirty_dd_valid, dirty_dd_index, dd_pending, dd_pending_index);

  // Requests in priority order: flush, retry, dereference, request stage.
  // Only one dedupe access is issued a cycle. A CLOSE or DETACH issues its
  // access from the decision stage, so the dedupe commands behind it wait
  // while it is in the access or decision stage, to keep command order.
  logic deref_ahead;

  assign deref_ahead = s1_deref_op || (sa_valid && uses_deref(sa_kind));

  assign dd_flush_request = dirty_dd_valid && !dd_flush_wait && !dd_flush;
  assign retry_request    = retry_valid && !retry_must_take && !dd_flush_request;
  assign deref_request    = deref_active && !deref_must_take && !dd_flush_request;
  assign s0_dd_request    = s0_dd_user && s0_asks && !deref_ahead && !s0_dd_must_take && !dd_flush_request;

  assign retry_granted = dd_req_grant && retry_request;
  assign deref_granted = dd_req_grant && deref_request;
  assign s0_dd_granted = dd_req_grant && s0_dd_request;
  assign retry_done    = retry_valid && (retry_must_take ? retry_can_take : retry_granted);
  assign deref_done    = deref_must_take ? deref_can_take : deref_granted;
  assign s0_dd_ready   = !s0_dd_user || (!deref_ahead && (s0_dd_must_take ? s0_dd_can_take : s0_dd_granted));

  // A CLOSE or DETACH waits in the decision stage only behind a retry
  assign s1_hold = s1_deref_op && retry_valid;

  assign dd_req_valid = dd_flush_request || retry_request || deref_request || s0_dd_request;
  assign dd_req_index = dd_flush_request ? dirty_dd_index
                      : retry_valid      ? retry_index
                      : s1_deref_op      ? deref_index
                      :                    s0_index;

  // Reference count of CLOSE and DETACH, two cycles after its access
  assign dd_deref_old = deref_decide_last ? last_dd : deref_decide_dirty ? dirty_dd : dd_rd_data;
  assign deref_refs   = dd_deref_old[DD_REFS_LSB +: DD_REFS_W];
  assign deref_free   = deref_decide && deref_refs == DD_REFS_W'(1);

  always_comb begin
    dd_deref_new                           = dd_deref_old;
    dd_deref_new[DD_REFS_LSB +: DD_REFS_W] = deref_refs - DD_REFS_W'(deref_refs != '0);
  end

  assign dd_wr_en   = (dd_now && dd_now_granted) || dd_flush;
  assign dd_wr_data = dd_flush     ? dirty_dd
                    : deref_decide ? dd_deref_new
                    :                dd_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dd        <= '0;
      dirty_dd_valid <= 1'b0;
      dirty_dd_index <= '0;
      dirty_dd       <= '0;
      dd_flush_wait  <= 1'b0;
      dd_flush       <= 1'b0;
    end else begin
      if (dd_now) begin
        last_dd <= s1_dd_user ? dd_new : dd_deref_new;
      end
      if (dd_now_dirty) begin
        dirty_dd_valid <= 1'b1;
        dirty_dd_index <= dd_now_index;
        dirty_dd       <= s1_dd_user ? dd_new : dd_deref_new;
      end else if (dd_flush) begin
        dirty_dd_valid <= 1'b0;
      end
      dd_flush_wait <= dd_req_grant && dd_flush_request;
      dd_flush      <= dd_flush_wait;
    end
  end

  // ==========================================================================
  // Directory notices
  // ==========================================================================

  dir_cmd_t [NOTICES-1:0] notice_queue;
  logic [NOTICE_W-1:0]    notice_head;
  logic [NOTICE_W-1:0]    notice_tail;
  logic [NOTICE_W:0]      notice_count;
  logic                   push_first;
  logic                   notice_pop;
  dir_cmd_t               free_notice;
  dir_cmd_t               notice_first;
  dir_cmd_t               notice_stay;
  dir_cmd_t               notice_move;

  // The room check covers two notices for each command past the request
  // stage and for the one entering, so a stalled directory never drops one.
  assign notice_room = notice_count <= (NOTICE_W+1)'(NOTICES - 10);
  assign push_first  = s2_valid && s2_notice_valid;
  assign dir_valid   = notice_count != '0;
  assign dir_cmd     = notice_first;
  assign notice_pop  = dir_valid && dir_ready;

  always_comb begin
    free_notice.op       = DIR_DICT_FREE;
    free_notice.flow     = retry_decide ? retry_decide_flow : late_flow;
    free_notice.dict_ref = deref_decide_index;
  end

  // The head entry is kept in its own register, so the directory's check of
  // a notice starts from a flop. The entries at the head and behind it are
  // found with this cycle's writes, and dir_ready picks one last. The
  // register needs no reset, because it is loaded from the queue in every
  // cycle and dir_valid is low until a push.
  always_comb begin
    logic [NOTICE_W-1:0] behind;
    logic [NOTICE_W-1:0] free_slot;

    behind    = notice_head + 1'b1;
    free_slot = notice_tail + NOTICE_W'(push_first);

    if (push_first && notice_tail == notice_head) begin
      notice_stay = s2_notice;
    end else if (deref_decide && free_slot == notice_head) begin
      notice_stay = free_notice;
    end else begin
      notice_stay = notice_queue[notice_head];
    end

    if (push_first && notice_tail == behind) begin
      notice_move = s2_notice;
    end else if (deref_decide && free_slot == behind) begin
      notice_move = free_notice;
    end else begin
      notice_move = notice_queue[behind];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_queue <= '0;
      notice_head  <= '0;
      notice_tail  <= '0;
      notice_count <= '0;
      dict_barrier <= 1'b0;
    end else begin
      logic [NOTICE_W:0] count_kept;

      if (push_first) begin
        notice_queue[notice_tail] <= s2_notice;
      end
      // The room check keeps this slot free, so it is written on every count
      // decision and only the tail waits on the count itself.
      if (deref_decide) begin
        notice_queue[notice_tail + NOTICE_W'(push_first)] <= free_notice;
      end
      notice_tail <= notice_tail + NOTICE_W'(push_first) + NOTICE_W'(deref_free);
      if (notice_pop) begin
        notice_head <= notice_head + 1'b1;
      end
      count_kept   = notice_count + (NOTICE_W+1)'(push_first) + (NOTICE_W+1)'(deref_free);
      notice_count <= notice_pop ? count_kept - 1'b1 : count_kept;

      // An ATTACH waits until the directory has taken a dictionary free sent
      // by DICT_LOAD or DICT_DROP, so that no flow can reach the old
      // dictionary's slot through the reused entry.
      if (s2_valid && s2_load_free) begin
        dict_barrier <= 1'b1;
      end else if (count_kept == (NOTICE_W+1)'(notice_pop)) begin
        dict_barrier <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    notice_first <= notice_pop ? notice_move : notice_stay;
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // The request stage also waits while a dereference misses its issue, so
  // that the access stage always moves on and its words arrive in the
  // decision stage.
  logic attach_blocked;
  logic deref_missed;

  assign deref_missed   = s1_valid && deref_active && !deref_done;
  assign attach_blocked = s0_kind.attach_op
                       && (dict_barrier || load_ahead || (s1_valid && s1_first && load_free));
  assign s0_advance     = s0_valid && s0_ctx_ready && s0_dd_ready && !(s1_valid && s1_hold)
                       && !retry_valid && !deref_missed && notice_room && !attach_blocked
                       && !order_wait && !append_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff <= 1'b0;
    end else begin
      backoff <= !s0_advance && (s0_ctx_granted || s0_dd_granted);
    end
  end

  // Access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_valid       <= 1'b0;
      sa_cmd         <= '0;
      sa_ctx_granted <= 1'b0;
      sa_ctx_last    <= 1'b0;
      sa_ctx_dirty   <= 1'b0;
      sa_dd_granted  <= 1'b0;
      sa_dd_last     <= 1'b0;
      sa_dd_dirty    <= 1'b0;
      sa_ctx_use     <= 1'b0;
      sa_dd_use      <= 1'b0;
      sa_kind        <= '0;
      sa_seq         <= '0;
    end else begin
      sa_valid <= s0_advance;
      if (s0_advance) begin
        sa_cmd         <= s0_cmd;
        sa_kind        <= s0_kind;
        sa_seq         <= s0_seq;
        sa_ctx_use     <= uses_ctx(s0_kind);
        sa_dd_use      <= uses_dd(s0_kind);
        sa_ctx_granted <= s0_ctx_granted;
        sa_ctx_last    <= s0_ctx_same_next;
        sa_ctx_dirty   <= s0_ctx_must_take && !s0_ctx_same_next;
        sa_dd_granted  <= s0_dd_granted;
        sa_dd_last     <= s0_dd_same_next;
        sa_dd_dirty    <= s0_dd_must_take && !s0_dd_same_next;
      end
    end
  end

  // Decision stage, holding a CLOSE or DETACH behind a retry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_first       <= 1'b0;
      s1_cmd         <= '0;
      s1_ctx_granted <= 1'b0;
      s1_ctx_last    <= 1'b0;
      s1_ctx_dirty   <= 1'b0;
      s1_dd_granted  <= 1'b0;
      s1_dd_last     <= 1'b0;
      s1_dd_dirty    <= 1'b0;
      s1_kind        <= '0;
      s1_seq         <= '0;
      s1_ctx_use     <= 1'b0;
      s1_dd_use      <= 1'b0;
      s1_deref_held  <= '0;
      s1_need_held   <= 1'b0;
      s1_error_held  <= CERR_NONE;
    end else if (sa_valid) begin
      s1_valid       <= 1'b1;
      s1_first       <= 1'b1;
      s1_cmd         <= sa_cmd;
      s1_kind        <= sa_kind;
      s1_seq         <= sa_seq;
      s1_ctx_use     <= sa_ctx_use;
      s1_dd_use      <= sa_dd_use;
      s1_ctx_granted <= sa_ctx_granted;
      s1_ctx_last    <= sa_ctx_last;
      s1_ctx_dirty   <= sa_ctx_dirty;
      s1_dd_granted  <= sa_dd_granted;
      s1_dd_last     <= sa_dd_last;
      s1_dd_dirty    <= sa_dd_dirty;
    end else if (s1_valid && s1_hold) begin
      s1_first       <= 1'b0;
      s1_deref_held  <= deref_index;
      s1_need_held   <= deref_needed;
      s1_error_held  <= s1_error;
    end else begin
      s1_valid <= 1'b0;
    end
  end

  // Report stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid        <= 1'b0;
      s2_cmd          <= '0;
      s2_error        <= CERR_NONE;
      s2_notice_valid <= 1'b0;
      s2_notice       <= '0;
      s2_deref_needed <= 1'b0;
      s2_deref_index  <= '0;
      s2_dd_granted   <= 1'b0;
      s2_dd_last      <= 1'b0;
      s2_dd_dirty     <= 1'b0;
      s2_load_free    <= 1'b0;
    end else if (s1_valid && !s1_hold) begin
      s2_valid           <= 1'b1;
      s2_cmd             <= s1_cmd;
      s2_error           <= s1_error;
      s2_notice_valid    <= s1_notice;
      s2_notice.op       <= DIR_DICT_FREE;
      s2_notice.flow     <= s1_flow;
      s2_notice.dict_ref <= s1_deref_op ? deref_index : s1_index;
      s2_deref_needed    <= deref_active && deref_done;
      s2_deref_index     <= deref_index;
      s2_dd_granted      <= deref_granted;
      s2_dd_last         <= deref_same_next;
      s2_dd_dirty        <= deref_must_take && !deref_same_next;
      s2_load_free       <= s1_first && load_free;
    end else begin
      s2_valid        <= 1'b0;
      s2_notice_valid <= 1'b0;
      s2_deref_needed <= 1'b0;
      s2_load_free    <= 1'b0;
    end
  end

  // Late stage of a dereference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid   <= 1'b0;
      late_index   <= '0;
      late_flow    <= '0;
      late_granted <= 1'b0;
      late_last    <= 1'b0;
      late_dirty   <= 1'b0;
    end else begin
      late_valid <= s2_deref;
      if (s2_deref) begin
        late_index   <= s2_deref_index;
        late_flow    <= s2_notice.flow;
        late_granted <= s2_dd_granted;
        late_last    <= s2_dd_last;
        late_dirty   <= s2_dd_dirty;
      end
    end
  end

  // Retry of a dereference, its wait and its decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid          <= 1'b0;
      retry_index          <= '0;
      retry_flow           <= '0;
      retry_wait           <= 1'b0;
      retry_wait_index     <= '0;
      retry_wait_flow      <= '0;
      retry_wait_granted   <= 1'b0;
      retry_wait_last      <= 1'b0;
      retry_wait_dirty     <= 1'b0;
      retry_decide         <= 1'b0;
      retry_decide_index   <= '0;
      retry_decide_flow    <= '0;
      retry_decide_granted <= 1'b0;
      retry_decide_last    <= 1'b0;
      retry_decide_dirty   <= 1'b0;
    end else begin
      retry_wait <= retry_done;
      if (retry_done) begin
        retry_valid        <= 1'b0;
        retry_wait_index   <= retry_index;
        retry_wait_flow    <= retry_flow;
        retry_wait_granted <= retry_granted;
        retry_wait_last    <= retry_same_next;
        retry_wait_dirty   <= retry_must_take && !retry_same_next;
      end else if (!retry_valid && deref_missed) begin
        retry_valid <= 1'b1;
        retry_index <= deref_index;
        retry_flow  <= s1_flow;
      end

      retry_decide <= retry_wait;
      if (retry_wait) begin
        retry_decide_index   <= retry_wait_index;
        retry_decide_flow    <= retry_wait_flow;
        retry_decide_granted <= retry_wait_granted;
        retry_decide_last    <= retry_wait_last;
        retry_decide_dirty   <= retry_wait_dirty;
      end
    end
  end

  // ==========================================================================
  // Decisions for the lane requests
  // ==========================================================================

  // Every command reports its number as it leaves the decision stage, and a
  // flow command also the state it found and what it changed, so that lane
  // requests accepted before it can be served as their flow stood.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done.valid <= s1_valid && s1_first;
      if (s1_valid && s1_first) begin
        done.seq          <= s1_seq;
        done.flow_op      <= s1_ctx_use;
        done.flow         <= s1_flow;
        done.was_open     <= ctx_open;
        done.was_attached <= ctx_attached;
        done.closed       <= close_ok;
        done.attached     <= attach_ok;
        done.detached     <= detach_ok;
        done.dict_ref     <= s1_index;
      end
    end
  end

  // The reference a CLOSE or DETACH leaves, for the reads it leaves
  always_ff @(posedge clk) begin
    if (s1_valid && s1_first) done_dref <= ctx_dref;
    new_flow <= done.flow;
    new_dref <= done_dref;
  end

  // Context words read or decided but not yet in the table. The miss handler
  // reads no context of these flows, so that a slot it allocates never
  // misses a decision.
  assign ctx_unwritten[0].valid = sa_ctx_user;
  assign ctx_unwritten[0].seq   = sa_seq;
  assign ctx_unwritten[0].flow  = sa_flow;
  assign ctx_unwritten[1].valid = s1_ctx_user;
  assign ctx_unwritten[1].seq   = s1_seq;
  assign ctx_unwritten[1].flow  = s1_flow;
  assign ctx_unwritten[2].valid = dirty_ctx_valid;
  assign ctx_unwritten[2].seq   = '0;
  assign ctx_unwritten[2].flow  = dirty_ctx_flow;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_cmd       = s2_valid;
  assign ev_cmd_error = s2_valid && s2_error != CERR_NONE;
  assign err_code     = s2_error;
  assign err_cmd      = s2_cmd;

endmodule
