// ============================================================================
// hwc_evict_order.sv : least-recently-used order and victim choice
// ============================================================================

module hwc_evict_order
  import hwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_SLOTS-1:0] free,
  input  logic [NUM_SLOTS-1:0] eligible,
  input  logic [NUM_SLOTS-1:0] touch,
  input  logic                 take,
  output logic [NUM_SLOTS-1:0] victim,
  output logic                 found
);

  // older_q[i][j], i < j: slot i was used before slot j
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0] older_q;

  function automatic logic is_older(input logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0] matrix,
                                    input int i, input int j);
    return (i < j) ? matrix[i][j] : !matrix[j][i];
  endfunction

  // ==========================================================================
  // Victim
  // ==========================================================================

  logic [NUM_SLOTS-1:0] oldest;
  logic [NUM_SLOTS-1:0] first_free;
  logic [NUM_SLOTS-1:0] choice;
  logic [NUM_SLOTS-1:0] victim_q;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (j != i && eligible[j] && !is_older(older_q, i, j)) oldest[i] = 1'b0;
      end
    end
  end

  assign first_free = free & (~free + 1'b1);
  assign choice     = |free ? first_free : oldest;

  // The victim is chosen a cycle ahead and registered, so the order and the
  // eligibility of the whole directory do not reach the miss handler's
  // registers in one cycle. It is offered only while it is still free or
  // eligible. Slots used in between are not eligible, so the choice is still
  // the oldest of the slots it was chosen from.
  always_ff @(posedge clk) begin
    if (!rst_n) victim_q <= '0;
    else        victim_q <= choice;
  end

  assign victim = victim_q;
  assign found  = |(victim_q & (free | eligible));

  // ==========================================================================
  // Update
  // ==========================================================================

  logic [NUM_SLOTS-1:0] used;

  // Several slots used in one cycle are ordered by index, the highest newest
  assign used = touch | (take ? victim : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        for (int j = i + 1; j < NUM_SLOTS; j++) older_q[i][j] <= 1'b1;
      end
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        for (int j = i + 1; j < NUM_SLOTS; j++) begin
          if (used[j])      older_q[i][j] <= 1'b1;
          else if (used[i]) older_q[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule
