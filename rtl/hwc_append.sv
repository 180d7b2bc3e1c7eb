// ============================================================================
// hwc_append.sv : append port selection and acceptance-order queue
// ============================================================================

module hwc_append
  import hwc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               enable,
  input  logic                               clearing,

  // Append ports
  input  logic [NUM_LANES-1:0]               ap_valid,
  output logic [NUM_LANES-1:0]               ap_ready,
  input  logic [NUM_LANES-1:0][FLOW_W-1:0]   ap_flow,
  input  logic [NUM_LANES-1:0][DATA_W-1:0]   ap_data,

  // Oldest two appends
  output logic                               head_valid,
  output logic [FLOW_W-1:0]                  head_flow,
  output logic                               head_drop,
  output logic [DATA_W-1:0]                  head_data,
  output logic                               next_valid,
  output logic [FLOW_W-1:0]                  next_flow,
  input  logic                               pop,

  // Commands in flight and decided
  input  logic [SEQ_W-1:0]                   cmd_seq,
  input  cmd_flow_t [IN_FLIGHT-1:0]          in_flight,
  input  cmd_done_t                          done,
  input  logic [FLOW_W-1:0]                  order_flow,
  input  logic [SEQ_W-1:0]                   order_seq,
  output logic                               older_same,
  output logic                               head_hold
);

  // Four entries keep one append a cycle flowing behind a registered ready
  // and the input register
  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [NUM_LANES-1:0] ready_q;
  logic [NUM_LANES-1:0] ap_ready_q;
  logic [NUM_LANES-1:0] ready_next;
  logic [NUM_LANES-1:0] first_q;
  logic                 accept;
  logic [FLOW_W-1:0]    offer_flow;
  logic [DATA_W-1:0]    offer_data;

  logic                 push;
  logic [FLOW_W-1:0]    push_flow;
  logic [DATA_W-1:0]    push_data;

  logic [FLOW_W-1:0]    e_flow [DEPTH];
  logic [DATA_W-1:0]    e_data [DEPTH];
  logic [PTR_W-1:0]     rd_ptr;
  logic [PTR_W-1:0]     wr_ptr;
  logic [CNT_W-1:0]     count;
  logic [CNT_W-1:0]     count_next;
  logic [DEPTH-1:0]     e_drop;

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  // Ready goes to at most one lane a cycle, chosen among the lanes that were
  // asking, so no two appends are accepted in one cycle
  logic [NUM_LANES-1:0] pick;

  assign accept = |(ap_valid & ready_q);

  always_comb begin
    offer_flow = '0;
    offer_data = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (ready_q[l]) begin
        offer_flow |= ap_flow[l];
        offer_data |= ap_data[l];
      end
    end
  end

  // Rotating priority, lanes at or above first_q first. The order between
  // any two lanes comes from first_q alone, so each lane's pick is one
  // AND-OR of the valids.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_pick
    logic [NUM_LANES-1:0] ahead;

    for (genvar j = 0; j < NUM_LANES; j++) begin : g_ahead
      if (j < i) begin : g_lower
        assign ahead[j] = first_q[j] || !first_q[i];
      end else if (j > i) begin : g_upper
        assign ahead[j] = first_q[j] && !first_q[i];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign pick[i] = ap_valid[i] && !(|(ap_valid & ahead));
  end

  // Room is judged as if the lane holding ready pushes, which keeps the
  // append valids out of the count. A lane that drops its valid costs one
  // cycle of ready.
  logic [CNT_W-1:0] count_offered;

  assign count_offered = count + CNT_W'(push) + CNT_W'(|ready_q) - CNT_W'(pop);

  // Ready has two copies, one by the pins and one by the line select
  assign ready_next = (enable && !clearing && count_offered < CNT_W'(DEPTH)) ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= '0;
      ap_ready_q <= '0;
      first_q    <= '1;
    end else begin
      ready_q    <= ready_next;
      ap_ready_q <= ready_next;
      if (accept) first_q <= ~((ready_q << 1) - 1'b1);
    end
  end

  assign ap_ready = ap_ready_q;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // An accepted append enters the queue one cycle later, from this register,
  // so the lane valids reach no more than one flop
  logic in_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) push <= 1'b0;
    else        push <= accept;
  end

  always_ff @(posedge clk) begin
    if (|ready_q) push_flow <= offer_flow;
  end

  // Order marks
  // seq is the number of the oldest command that may be younger than the
  // append. The first younger command of the append's flow tells whether the
  // flow was open at its acceptance, and an append of a closed flow is
  // dropped. A CLOSE waits for the older appends of its flow, so it never
  // marks one.
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             marked;
    logic             drop;
  } mark_t;

  function automatic logic younger(input logic [SEQ_W-1:0] command, input logic [SEQ_W-1:0] append);
    logic [SEQ_W-1:0] ahead;
    ahead = command - append;
    return !ahead[SEQ_W-1];
  endfunction

  function automatic mark_t seen(input mark_t mark, input logic [FLOW_W-1:0] flow);
    mark_t next;
    next = mark;
    if (done.valid && younger(done.seq, mark.seq)) begin
      next.seq = done.seq + 1'b1;
      if (done.flow_op && done.flow == flow && !mark.marked) begin
        next.marked = 1'b1;
        next.drop   = !done.was_open;
      end
    end
    return next;
  endfunction

  mark_t push_mark;
  mark_t push_seen;
  mark_t e_mark [DEPTH];

  assign push_seen = seen(push_mark, push_flow);

  always_ff @(posedge clk) begin
    if (!rst_n)         push_mark <= '0;
    else if (|ready_q)  push_mark <= '{seq: cmd_seq, default: '0};
    else                push_mark <= push_seen;
  end

  hwc_clock_gate u_in_gate (
    .clk     (clk),
    .en      (|ready_q),
    .test_en (scan_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    push_data <= offer_data;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign count_next = count + CNT_W'(push) - CNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      count <= count_next;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      if (push) wr_ptr <= wr_ptr + 1'b1;
    end
  end

  // The free entry at the write pointer takes the input register every
  // cycle, pushed or not, so the push stays out of its enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load;
    logic              gclk;
    logic [DATA_W-1:0] data_q;

    assign load = count != CNT_W'(DEPTH) && wr_ptr == PTR_W'(i);

    always_ff @(posedge clk) begin
      if (load) e_flow[i] <= push_flow;
    end

    hwc_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= push_data;
    end

    assign e_data[i] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n)    e_mark[i] <= '0;
      else if (load) e_mark[i] <= push_seen;
      else           e_mark[i] <= seen(e_mark[i], e_flow[i]);
    end

    assign e_drop[i] = e_mark[i].drop;
  end

  // Appends of the request stage's flow accepted before its command. An
  // entry's place behind the read pointer wraps at the depth, so the
  // subtraction is sized before it widens to the count.
  always_comb begin
    older_same = push && push_flow == order_flow && younger(order_seq, push_mark.seq);
    for (int i = 0; i < DEPTH; i++) begin
      if (CNT_W'(PTR_W'(PTR_W'(i) - rd_ptr)) < count && e_flow[i] == order_flow && younger(order_seq, e_mark[i].seq))
        older_same = 1'b1;
    end
  end

  // The head waits while a command of its flow accepted before it is in
  // flight, and is then served after it
  always_comb begin
    head_hold = 1'b0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (in_flight[i].valid && in_flight[i].flow == e_flow[rd_ptr] && !younger(in_flight[i].seq, e_mark[rd_ptr].seq))
        head_hold = 1'b1;
    end
  end

  // Head line registers
  // The head line drives every bank's write queue and the spill path across
  // the die, so it leaves from registers. Both possible heads of the next
  // cycle are loaded, the one for no pop and the one for a pop, and a flop of
  // the pop picks between them, which keeps the late pop out of 128 enables.
  logic [DATA_W-1:0] head_stay_q;
  logic [DATA_W-1:0] head_move_q;
  logic              popped_q;

  always_ff @(posedge clk) begin
    head_stay_q <= (count == CNT_W'(0)) ? push_data : e_data[rd_ptr];
    head_move_q <= (count == CNT_W'(1)) ? push_data : e_data[rd_ptr + 1'b1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) popped_q <= 1'b0;
    else        popped_q <= pop;
  end

  assign head_valid = count != CNT_W'(0);
  assign head_flow  = e_flow[rd_ptr];
  assign head_drop  = e_drop[rd_ptr];
  assign head_data  = popped_q ? head_move_q : head_stay_q;
  assign next_valid = count >= CNT_W'(2);
  assign next_flow  = e_flow[rd_ptr + 1'b1];

endmodule
