// ============================================================================
// hwc_clock_gate.sv : latch-based clock gate cell wrapper
// ============================================================================

module hwc_clock_gate
  import hwc_pkg::*;
(
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
