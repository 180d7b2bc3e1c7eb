// ============================================================================
// hwc_stage_fifo.sv : 128-entry staging buffer over two 64x256 macros
// ============================================================================

module hwc_stage_fifo
  import hwc_pkg::*;
#(
  parameter int WIDTH = AXI_DATA_W
)(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int MACROS   = 2;
  localparam int ROWS_W   = 6;
  localparam int ENTRY_W  = ROWS_W + 1;
  localparam int MACRO_DW = 256;
  localparam int HOLD     = 3;

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0] write_ptr;
  logic [ENTRY_W-1:0] read_ptr;
  logic [ENTRY_W:0]   stored;
  logic               in_flight;
  logic               in_flight_macro;
  logic [1:0]         hold_count;
  logic [1:0]         hold_write;
  logic [1:0]         hold_read;
  logic               push;
  logic               issue;
  logic               pop;

  assign in_ready  = !stored[ENTRY_W];
  assign push      = in_valid && in_ready;
  assign out_valid = hold_count != 2'd0;
  assign pop       = out_valid && out_ready;

  // A read waits while the write uses its macro, so after one lost cycle the
  // two pointers sit in different macros and both run every cycle.
  assign issue = (stored != '0)
              && (hold_count <= 2'd1 || (hold_count == 2'd2 && !in_flight))
              && !(push && write_ptr[0] == read_ptr[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr       <= '0;
      read_ptr        <= '0;
      stored          <= '0;
      in_flight       <= 1'b0;
      in_flight_macro <= 1'b0;
      hold_count      <= '0;
      hold_write      <= '0;
      hold_read       <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored          <= stored + (ENTRY_W+1)'(push) - (ENTRY_W+1)'(issue);
      in_flight       <= issue;
      in_flight_macro <= read_ptr[0];
      if (in_flight) begin
        hold_write <= (hold_write == 2'(HOLD-1)) ? 2'd0 : hold_write + 1'b1;
      end
      if (pop) begin
        hold_read <= (hold_read == 2'(HOLD-1)) ? 2'd0 : hold_read + 1'b1;
      end
      hold_count <= hold_count + 2'(in_flight) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0][MACRO_DW-1:0] macro_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic              write_here;
    logic              read_here;
    logic [ROWS_W-1:0] row;

    assign write_here = push && write_ptr[0] == 1'(m);
    assign read_here  = issue && read_ptr[0] == 1'(m);
    assign row        = write_here ? write_ptr[ENTRY_W-1:1] : read_ptr[ENTRY_W-1:1];

    hwc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (row),
      .wdata (MACRO_DW'(in_data)),
      .rdata (macro_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [HOLD-1:0][WIDTH-1:0] hold_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else if (in_flight) begin
      hold_data[hold_write] <= macro_rdata[in_flight_macro][WIDTH-1:0];
    end
  end

  assign out_data = hold_data[hold_read];

endmodule
