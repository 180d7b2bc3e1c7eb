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
  output logic [DATA_W-1:0]                  head_data,
  output logic                               next_valid,
  output logic [FLOW_W-1:0]                  next_flow,
  input  logic                               pop
);

  // Three entries keep one append a cycle flowing behind a registered ready
  localparam int DEPTH = 3;

  logic [NUM_LANES-1:0] ready_q;
  logic [NUM_LANES-1:0] first_q;
  logic [NUM_LANES-1:0] taken;
  logic                 push;
  logic [FLOW_W-1:0]    push_flow;
  logic [DATA_W-1:0]    push_data;

  logic [FLOW_W-1:0]    e_flow [DEPTH];
  logic [DATA_W-1:0]    e_data [DEPTH];
  logic [1:0]           rd_ptr;
  logic [1:0]           wr_ptr;
  logic [1:0]           count;
  logic [1:0]           count_next;

  function automatic logic [1:0] step(input logic [1:0] ptr);
    return (ptr == 2'(DEPTH - 1)) ? 2'd0 : ptr + 1'b1;
  endfunction

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  // Ready goes to at most one lane a cycle, chosen among the lanes that were
  // asking, so no two appends are accepted in one cycle
  logic [NUM_LANES-1:0] upper;
  logic [NUM_LANES-1:0] pick;

  assign taken = ap_valid & ready_q;
  assign push  = |taken;

  always_comb begin
    push_flow = '0;
    push_data = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (ready_q[l]) begin
        push_flow |= ap_flow[l];
        push_data |= ap_data[l];
      end
    end
  end

  // Room is judged as if the lane holding ready pushes, which keeps the
  // append valids out of the count. A lane that drops its valid costs one
  // cycle of ready.
  logic [1:0] count_offered;

  assign upper         = ap_valid & first_q;
  assign pick          = |upper ? (upper & (~upper + 1'b1)) : (ap_valid & (~ap_valid + 1'b1));
  assign count_next    = count + 2'(push) - 2'(pop);
  assign count_offered = count + 2'(|ready_q) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      first_q <= '1;
    end else begin
      ready_q <= (enable && !clearing && count_offered < 2'(DEPTH)) ? pick : '0;
      if (push) first_q <= ~((taken << 1) - 1'b1);
    end
  end

  assign ap_ready = ready_q;

  // ==========================================================================
  // Queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      count <= count_next;
      if (pop)  rd_ptr <= step(rd_ptr);
      if (push) wr_ptr <= step(wr_ptr);
    end
  end

  // The free entry at the write pointer takes the selected lane every cycle,
  // pushed or not, so the append valids stay out of its enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load;
    logic              gclk;
    logic [DATA_W-1:0] data_q;

    assign load = count != 2'(DEPTH) && wr_ptr == 2'(i);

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
    head_stay_q <= (count == 2'd0) ? push_data : e_data[rd_ptr];
    head_move_q <= (count == 2'd1) ? push_data : e_data[step(rd_ptr)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) popped_q <= 1'b0;
    else        popped_q <= pop;
  end

  assign head_valid = count != 2'd0;
  assign head_flow  = e_flow[rd_ptr];
  assign head_data  = popped_q ? head_move_q : head_stay_q;
  assign next_valid = count >= 2'd2;
  assign next_flow  = e_flow[step(rd_ptr)];

endmodule
