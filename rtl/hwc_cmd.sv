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

  // Events
  output logic                  ev_cmd,
  output logic                  ev_cmd_error,
  output cmd_err_e              err_code,
  output logic [CMD_W-1:0]      err_cmd
);

  localparam int NOTICES   = 8;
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
  logic             skid_valid;
  logic [CMD_W-1:0] skid_cmd;
  logic             room;
  logic             take;
  logic             s0_advance;

  assign cmd_ready = room && enable && !clearing;
  assign take      = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_cmd     <= '0;
      skid_valid <= 1'b0;
      skid_cmd   <= '0;
      room       <= 1'b0;
    end else begin
      logic s0_valid_next;
      logic skid_valid_next;

      s0_valid_next   = s0_valid;
      skid_valid_next = skid_valid;
      if (s0_advance) begin
        if (skid_valid) begin
          s0_cmd          <= skid_cmd;
          skid_valid_next = take;
          if (take) begin
            skid_cmd <= cmd_data;
          end
        end else begin
          s0_valid_next = take;
          if (take) begin
            s0_cmd <= cmd_data;
          end
        end
      end else if (take) begin
        if (s0_valid) begin
          skid_valid_next = 1'b1;
          skid_cmd        <= cmd_data;
        end else begin
          s0_valid_next = 1'b1;
          s0_cmd        <= cmd_data;
        end
      end

      s0_valid   <= s0_valid_next;
      skid_valid <= skid_valid_next;
      room       <= !(s0_valid_next && skid_valid_next);
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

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

  // Decision stage
  logic                  s1_valid;
  logic                  s1_first;
  logic [CMD_W-1:0]      s1_cmd;
  logic                  s1_ctx_granted;
  logic                  s1_ctx_forward;
  logic                  s1_dd_granted;
  logic                  s1_dd_forward;
  logic [DICT_REF_W-1:0] s1_deref_held;
  logic                  s1_need_held;
  cmd_err_e              s1_error_held;
  logic                  s1_notice_held;
  kind_t                 s1_kind;
  logic [FLOW_W-1:0]     s1_flow;
  logic [DICT_REF_W-1:0] s1_index;
  logic                  s1_ctx_user;
  logic                  s1_dd_user;
  logic                  s1_deref_op;

  assign s1_kind     = decode(s1_cmd);
  assign s1_flow     = s1_cmd[59:48];
  assign s1_index    = dict_index(s1_cmd);
  assign s1_ctx_user = s1_valid && s1_first && uses_ctx(s1_kind);
  assign s1_dd_user  = s1_valid && s1_first && uses_dd(s1_kind);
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
  logic                  s2_dd_forward;
  logic                  s2_load_free;
  logic                  s2_deref;

  assign s2_deref = s2_valid && s2_deref_needed;

  // Dereference that missed its grant in the decision stage. The command
  // moves on and the reference count is taken from here, so that no hold
  // reaches back to the request stage in the cycle of the grant.
  logic                  retry_valid;
  logic [DICT_REF_W-1:0] retry_index;
  logic [FLOW_W-1:0]     retry_flow;
  logic                  retry_decide;
  logic [DICT_REF_W-1:0] retry_decide_index;
  logic [FLOW_W-1:0]     retry_decide_flow;
  logic                  retry_decide_granted;
  logic                  retry_decide_forward;

  // Reference count decision, from the report stage or from the retry
  logic                  deref_decide;
  logic [DICT_REF_W-1:0] deref_decide_index;
  logic                  deref_decide_granted;
  logic                  deref_decide_forward;

  assign deref_decide         = s2_deref || retry_decide;
  assign deref_decide_index   = retry_decide ? retry_decide_index : s2_deref_index;
  assign deref_decide_granted = retry_decide ? retry_decide_granted : s2_dd_granted;
  assign deref_decide_forward = retry_decide ? retry_decide_forward : s2_dd_forward;

  // The request stage asks only when nothing registered holds it. After a
  // grant it could not use it waits a cycle, because that grant blocks its
  // macro for the next cycle, and an ATTACH would otherwise take the context
  // and dedupe macros in turn for ever.
  logic s0_asks;
  logic backoff;
  logic notice_room;
  logic dict_barrier;

  assign s0_asks = !backoff
                && !retry_valid
                && !(s1_valid && !s1_first)
                && notice_room
                && !(s0_kind.attach_op && (dict_barrier || (s2_valid && s2_load_free)));

  // Newest words written by the unit. A word is dirty when a command took it
  // by forwarding, without a grant of its own, and it still has to be
  // written to its macro.
  logic                  last_ctx_dirty;
  logic                  last_ctx_whole;
  logic [FLOW_W-1:0]     last_ctx_flow;
  logic [CTX_W-1:0]      last_ctx;
  logic                  ctx_flush;
  logic                  last_dd_dirty;
  logic [DICT_REF_W-1:0] last_dd_index;
  logic [DEDUPE_W-1:0]   last_dd;
  logic                  dd_flush;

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

  assign ctx_old      = s1_ctx_forward ? last_ctx : ctx_rd_data;
  assign dd_old       = s1_dd_forward ? last_dd : dd_rd_data;
  assign ctx_open     = ctx_old[CTX_OPEN];
  assign ctx_attached = ctx_old[CTX_ATTACHED];
  assign ctx_dref     = ctx_old[CTX_DREF_LSB +: DICT_REF_W];
  assign dd_refs      = dd_old[DD_REFS_LSB +: DD_REFS_W];

  // The entry checks run on both candidate words ahead of the forwarding
  // select, which takes a level off the path from the dedupe macro back to it.
  function automatic logic entry_match(input logic [DEDUPE_W-1:0] entry,
                                       input logic [DD_TAG_W-1:0] tag);
    return entry[DD_VALID] && entry[DD_TAG_LSB +: DD_TAG_W] == tag;
  endfunction

  assign tag_match = s1_dd_forward ? entry_match(last_dd, dict_tag(s1_cmd))
                                   : entry_match(dd_rd_data, dict_tag(s1_cmd));
  assign refs_zero = s1_dd_forward ? last_dd[DD_REFS_LSB +: DD_REFS_W] == '0
                                   : dd_rd_data[DD_REFS_LSB +: DD_REFS_W] == '0;
  assign refs_full = s1_dd_forward ? last_dd[DD_REFS_LSB +: DD_REFS_W] == '1
                                   : dd_rd_data[DD_REFS_LSB +: DD_REFS_W] == '1;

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
  // written by the miss handler meanwhile is not lost.
  assign ctx_whole = open_ok
                  || (s1_ctx_forward && last_ctx_dirty && last_ctx_whole);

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
  assign s1_notice = s1_first ? (attach_ok || close_ok || detach_ok || load_free) : s1_notice_held;

  // ==========================================================================
  // Context port
  // ==========================================================================

  logic              ctx_pending;
  logic [FLOW_W-1:0] ctx_pending_flow;
  logic              s0_ctx_request;
  logic              s0_ctx_forward;
  logic              s0_ctx_granted;
  logic              s0_ctx_ready;

  // A dirty word asks for its macro before any other flow
  assign ctx_pending      = (s1_ctx_user && !s1_ctx_granted)
                         || (last_ctx_dirty && !ctx_flush && !(s1_ctx_user && s1_ctx_granted));
  assign ctx_pending_flow = s1_ctx_user ? s1_flow : last_ctx_flow;
  assign s0_ctx_request   = s0_ctx_user && s0_asks;
  assign s0_ctx_forward   = (s1_ctx_user && s1_flow == s0_flow)
                         || (last_ctx_dirty && last_ctx_flow == s0_flow);
  assign s0_ctx_granted   = ctx_req_grant && s0_ctx_request
                         && (!ctx_pending || ctx_pending_flow == s0_flow);
  assign s0_ctx_ready     = !s0_ctx_user || s0_ctx_forward || s0_ctx_granted;

  assign ctx_req_valid = ctx_pending || s0_ctx_request;
  assign ctx_req_flow  = ctx_pending ? ctx_pending_flow : s0_flow;
  assign ctx_wr_en     = (s1_ctx_user && s1_ctx_granted) || ctx_flush;
  assign ctx_wr_data   = ctx_flush ? ctx_merge(ctx_rd_data, last_ctx, last_ctx_whole)
                                   : ctx_merge(ctx_rd_data, ctx_new, ctx_whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ctx_dirty <= 1'b0;
      last_ctx_whole <= 1'b0;
      last_ctx_flow  <= '0;
      last_ctx       <= '0;
      ctx_flush      <= 1'b0;
    end else begin
      if (s1_ctx_user) begin
        last_ctx_dirty <= !s1_ctx_granted;
        last_ctx_whole <= ctx_whole;
        last_ctx_flow  <= s1_flow;
        last_ctx       <= ctx_new;
      end else if (ctx_flush) begin
        last_ctx_dirty <= 1'b0;
      end
      ctx_flush <= ctx_req_grant && ctx_pending && !(s0_advance && s0_ctx_granted);
    end
  end

  // ==========================================================================
  // Dedupe port
  // ==========================================================================

  logic                  dd_decide;
  logic                  dd_decide_granted;
  logic [DICT_REF_W-1:0] dd_decide_index;
  logic                  dd_pending;
  logic [DICT_REF_W-1:0] dd_pending_index;
  logic                  s0_dd_request;
  logic                  s0_dd_forward;
  logic                  s0_dd_granted;
  logic                  s0_dd_ready;
  logic                  deref_forward;
  logic                  deref_granted;
  logic                  deref_done;
  logic                  retry_granted;
  logic                  retry_forward;
  logic                  s1_hold;
  logic [DEDUPE_W-1:0]   dd_deref_old;
  logic [DD_REFS_W-1:0]  deref_refs;
  logic [DEDUPE_W-1:0]   dd_deref_new;
  logic                  deref_free;

  // Only one dedupe decision is made a cycle. A CLOSE or DETACH in the
  // decision stage owns the port, and the dedupe commands behind it wait.
  assign dd_decide         = s1_dd_user || deref_decide;
  assign dd_decide_granted = s1_dd_user ? s1_dd_granted : deref_decide_granted;
  assign dd_decide_index   = s1_dd_user ? s1_index : deref_decide_index;
  assign dd_pending        = (dd_decide && !dd_decide_granted)
                          || (last_dd_dirty && !dd_flush && !(dd_decide && dd_decide_granted));
  assign dd_pending_index  = dd_decide ? dd_decide_index : last_dd_index;

  assign s0_dd_request = s0_dd_user && s0_asks && !s1_deref_op;
  assign s0_dd_forward = (dd_decide && dd_decide_index == s0_index)
                      || (last_dd_dirty && last_dd_index == s0_index);
  assign s0_dd_granted = dd_req_grant && s0_dd_request
                      && (!dd_pending || dd_pending_index == s0_index);
  assign s0_dd_ready   = !s0_dd_user || (!s1_deref_op && (s0_dd_forward || s0_dd_granted));

  assign deref_forward = (deref_decide && deref_decide_index == deref_index)
                      || (last_dd_dirty && last_dd_index == deref_index);
  assign deref_granted = dd_req_grant && deref_active
                      && (!dd_pending || dd_pending_index == deref_index);
  assign deref_done    = deref_forward || deref_granted;
  assign retry_forward = (dd_decide && dd_decide_index == retry_index)
                      || (last_dd_dirty && last_dd_index == retry_index);
  assign retry_granted = dd_req_grant && retry_valid
                      && (!dd_pending || dd_pending_index == retry_index);

  // A CLOSE or DETACH waits in the decision stage only behind a retry
  assign s1_hold = s1_deref_op && retry_valid;

  assign dd_req_valid = dd_pending || retry_valid || deref_active || s0_dd_request;
  assign dd_req_index = dd_pending  ? dd_pending_index
                      : retry_valid ? retry_index
                      : s1_deref_op ? deref_index
                      :               s0_index;

  // Reference count of CLOSE and DETACH, one cycle after the context
  assign dd_deref_old = deref_decide_forward ? last_dd : dd_rd_data;
  assign deref_refs   = dd_deref_old[DD_REFS_LSB +: DD_REFS_W];
  assign deref_free   = deref_decide && deref_refs == DD_REFS_W'(1);

  always_comb begin
    dd_deref_new                           = dd_deref_old;
    dd_deref_new[DD_REFS_LSB +: DD_REFS_W] = deref_refs - DD_REFS_W'(deref_refs != '0);
  end

  assign dd_wr_en   = (s1_dd_user && s1_dd_granted) || (deref_decide && deref_decide_granted) || dd_flush;
  assign dd_wr_data = dd_flush     ? last_dd
                    : deref_decide ? dd_deref_new
                    :                dd_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dd_dirty <= 1'b0;
      last_dd_index <= '0;
      last_dd       <= '0;
      dd_flush      <= 1'b0;
    end else begin
      if (s1_dd_user) begin
        last_dd_dirty <= !s1_dd_granted;
        last_dd_index <= s1_index;
        last_dd       <= dd_new;
      end else if (deref_decide) begin
        last_dd_dirty <= !deref_decide_granted;
        last_dd_index <= deref_decide_index;
        last_dd       <= dd_deref_new;
      end else if (dd_flush) begin
        last_dd_dirty <= 1'b0;
      end
      dd_flush <= dd_req_grant && dd_pending && !deref_granted && !retry_granted
                  && !(s0_advance && s0_dd_granted);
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

  // The room check covers two notices for each command in the last two
  // stages and for the one entering, so a stalled directory never drops one.
  assign notice_room = notice_count <= (NOTICE_W+1)'(2);
  assign push_first  = s2_valid && s2_notice_valid;
  assign dir_valid   = notice_count != '0;
  assign dir_cmd     = notice_queue[notice_head];
  assign notice_pop  = dir_valid && dir_ready;

  always_comb begin
    free_notice.op       = DIR_DICT_FREE;
    free_notice.flow     = retry_decide ? retry_decide_flow : s2_notice.flow;
    free_notice.dict_ref = deref_decide_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_queue <= '0;
      notice_head  <= '0;
      notice_tail  <= '0;
      notice_count <= '0;
      dict_barrier <= 1'b0;
    end else begin
      logic [NOTICE_W:0] count_next;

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
      count_next   = notice_count + (NOTICE_W+1)'(push_first) + (NOTICE_W+1)'(deref_free)
                   - (NOTICE_W+1)'(notice_pop);
      notice_count <= count_next;

      // An ATTACH waits until the directory has taken a dictionary free sent
      // by DICT_LOAD or DICT_DROP, so that no flow can reach the old
      // dictionary's slot through the reused entry.
      if (s2_valid && s2_load_free) begin
        dict_barrier <= 1'b1;
      end else if (count_next == '0) begin
        dict_barrier <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic attach_blocked;

  assign attach_blocked = s0_kind.attach_op
                       && (dict_barrier || (s2_valid && s2_load_free) || (s1_valid && s1_first && load_free));
  assign s0_advance     = s0_valid && s0_ctx_ready && s0_dd_ready && !(s1_valid && s1_hold)
                       && !retry_valid && notice_room && !attach_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff <= 1'b0;
    end else begin
      backoff <= !s0_advance && (s0_ctx_granted || s0_dd_granted);
    end
  end

  // Decision stage, holding a CLOSE or DETACH behind a retry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_first       <= 1'b0;
      s1_cmd         <= '0;
      s1_ctx_granted <= 1'b0;
      s1_ctx_forward <= 1'b0;
      s1_dd_granted  <= 1'b0;
      s1_dd_forward  <= 1'b0;
      s1_deref_held  <= '0;
      s1_need_held   <= 1'b0;
      s1_error_held  <= CERR_NONE;
      s1_notice_held <= 1'b0;
    end else if (s0_advance) begin
      s1_valid       <= 1'b1;
      s1_first       <= 1'b1;
      s1_cmd         <= s0_cmd;
      s1_ctx_granted <= s0_ctx_granted;
      s1_ctx_forward <= s0_ctx_forward;
      s1_dd_granted  <= s0_dd_granted;
      s1_dd_forward  <= s0_dd_forward;
    end else if (s1_valid && s1_hold) begin
      s1_first       <= 1'b0;
      s1_deref_held  <= deref_index;
      s1_need_held   <= deref_needed;
      s1_error_held  <= s1_error;
      s1_notice_held <= s1_notice;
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
      s2_dd_forward   <= 1'b0;
      s2_load_free    <= 1'b0;
    end else if (s1_valid && !s1_hold) begin
      s2_valid           <= 1'b1;
      s2_cmd             <= s1_cmd;
      s2_error           <= s1_error;
      s2_notice_valid    <= s1_notice;
      s2_notice.op       <= s1_kind.attach_op ? DIR_ATTACH
                          : s1_kind.close_op  ? DIR_CLOSE
                          : s1_kind.detach_op ? DIR_DETACH
                          :                     DIR_DICT_FREE;
      s2_notice.flow     <= s1_flow;
      s2_notice.dict_ref <= s1_deref_op ? deref_index : s1_index;
      s2_deref_needed    <= deref_active && deref_done;
      s2_deref_index     <= deref_index;
      s2_dd_granted      <= deref_granted;
      s2_dd_forward      <= deref_forward;
      s2_load_free       <= s1_first && load_free;
    end else begin
      s2_valid        <= 1'b0;
      s2_notice_valid <= 1'b0;
      s2_deref_needed <= 1'b0;
      s2_load_free    <= 1'b0;
    end
  end

  // Retry of a dereference and its decision a cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid          <= 1'b0;
      retry_index          <= '0;
      retry_flow           <= '0;
      retry_decide         <= 1'b0;
      retry_decide_index   <= '0;
      retry_decide_flow    <= '0;
      retry_decide_granted <= 1'b0;
      retry_decide_forward <= 1'b0;
    end else begin
      retry_decide <= retry_valid && (retry_granted || retry_forward);
      if (retry_valid) begin
        if (retry_granted || retry_forward) begin
          retry_valid          <= 1'b0;
          retry_decide_index   <= retry_index;
          retry_decide_flow    <= retry_flow;
          retry_decide_granted <= retry_granted;
          retry_decide_forward <= retry_forward;
        end
      end else if (s1_valid && deref_active && !deref_done) begin
        retry_valid <= 1'b1;
        retry_index <= deref_index;
        retry_flow  <= s1_flow;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_cmd       = s2_valid;
  assign ev_cmd_error = s2_valid && s2_error != CERR_NONE;
  assign err_code     = s2_error;
  assign err_cmd      = s2_cmd;

endmodule
