// ============================================================================
// hwc_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module hwc_reset_sync
  import hwc_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // The synchronizers' flops are the only asynchronous-reset flops in the design.
  // Keep them off the scan chains, because scan shift must not depend on rst_n_in.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_out <= meta;
    end
  end

endmodule
