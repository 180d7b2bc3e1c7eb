// ============================================================================
// hwc_csr_cdc.sv : four-phase register crossing, hclk to clk
// ============================================================================

module hwc_csr_cdc
  import hwc_pkg::*;
(
  input  logic     hclk,
  input  logic     hrst_n,
  input  logic     clk,
  input  logic     rst_n,

  // Fabric side
  input  logic     h_req_valid,
  input  csr_req_t h_req,
  output logic     h_rsp_valid,
  output csr_rsp_t h_rsp,
  output logic     h_core_reset,

  // Core side
  output logic     c_req_valid,
  output csr_req_t c_req,
  input  logic     c_rsp_valid,
  input  csr_rsp_t c_rsp,

  // Interrupt
  input  logic     c_irq,
  output logic     h_irq
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  typedef enum logic [1:0] {
    H_IDLE,
    H_REQUEST,
    H_RESPOND
  } h_state_e;

  h_state_e   h_state;
  logic       h_request;
  logic       h_ack;
  logic       h_abort;
  logic       h_settle;
  logic       h_settled;
  logic [1:0] h_quiet;
  logic       h_open;
  csr_rsp_t   h_rsp_sync;

  // Core flops that cross into hclk
  logic       c_ack;
  logic       c_blocked;
  csr_rsp_t   c_rsp_held;

  // Crossings into hclk
  hwc_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (c_ack),
    .q     (h_ack)
  );

  hwc_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (c_blocked),
    .q     (h_core_reset)
  );

  hwc_sync #(.WIDTH($bits(csr_rsp_t))) u_sync_rsp (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (c_rsp_held),
    .q     (h_rsp_sync)
  );

  hwc_sync #(.WIDTH(1)) u_sync_irq (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (c_irq),
    .q     (h_irq)
  );

  // Synchronizer outputs hold their reset value for two edges after hrst_n
  // is released. Start no request before then, so a stale low acknowledge is
  // never read as the end of the previous handshake.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_settle <= 1'b0;
      h_settled <= 1'b0;
    end else begin
      h_settle <= 1'b1;
      h_settled <= h_settle;
    end
  end

  // Wait three cycles after the core is seen to leave reset. A second core
  // reset that follows the first closely can leave the core reading a stale
  // high h_core_reset, and this delay keeps a request from being raised in
  // that gap and then aborted after the core has taken it.
  always_ff @(posedge hclk) begin
    if (!hrst_n || h_core_reset) begin
      h_quiet <= 2'd0;
    end else if (!h_open) begin
      h_quiet <= h_quiet + 2'd1;
    end
  end

  assign h_open = h_quiet == 2'd3;

  // A waiting access ends with an error while the core is in reset
  assign h_abort = h_req_valid && h_core_reset && h_state != H_RESPOND;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_state <= H_IDLE;
      h_request <= 1'b0;
    end else begin
      case (h_state)
        H_IDLE: begin
          if (h_req_valid && h_settled && h_open && !h_ack && !h_core_reset) begin
            h_request <= 1'b1;
            h_state <= H_REQUEST;
          end
        end

        // The response bits were launched with the acknowledge, so they are
        // read one cycle after it is seen to let their synchronizers settle
        H_REQUEST: begin
          if (h_abort) begin
            h_request <= 1'b0;
            h_state <= H_IDLE;
          end else if (h_ack) begin
            h_state <= H_RESPOND;
          end
        end

        H_RESPOND: begin
          h_request <= 1'b0;
          h_state <= H_IDLE;
        end

        default: begin
          h_state <= H_IDLE;
        end
      endcase
    end
  end

  // Response to the front end
  assign h_rsp_valid = h_state == H_RESPOND || h_abort;
  assign h_rsp.error = h_rsp_sync.error || h_abort;
  assign h_rsp.rdata = h_rsp_sync.rdata;

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } c_state_e;

  c_state_e   c_state;
  logic       c_request;
  logic       c_request_seen;
  logic       c_settle;
  logic       c_settled;
  logic       c_block_seen;
  logic       c_withdrawn;
  logic       c_early_error;
  logic       c_answer;

  // Crossings into clk
  hwc_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (h_request),
    .q     (c_request)
  );

  hwc_sync #(.WIDTH(1)) u_sync_block_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (h_core_reset),
    .q     (c_block_seen)
  );

  hwc_sync #(.WIDTH($bits(csr_req_t))) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (h_req),
    .q     (c_req)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_settle <= 1'b0;
      c_settled <= 1'b0;
      c_request_seen <= 1'b0;
    end else begin
      c_settle <= 1'b1;
      c_settled <= c_settle;
      c_request_seen <= c_request;
    end
  end

  // The request must be seen high for two cycles before its data is used
  assign c_req_valid = c_state == C_IDLE && c_settled && !c_blocked && c_request && c_request_seen;

  // A request still high from before a core reset gets an error at once
  assign c_early_error = c_state == C_IDLE && c_settled && c_blocked && c_request;
  assign c_answer      = c_state == C_BUSY && c_rsp_valid && !c_withdrawn && c_request;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_state <= C_IDLE;
      c_ack <= 1'b0;
      c_blocked <= 1'b1;
      c_withdrawn <= 1'b0;
    end else begin
      // Leave the block only once the fabric side has seen it, so the fabric
      // side never aborts a request that the core takes after its reset
      if (c_settled && c_block_seen && !c_request) begin
        c_blocked <= 1'b0;
      end

      case (c_state)
        C_IDLE: begin
          c_withdrawn <= 1'b0;
          if (c_req_valid) begin
            c_state <= C_BUSY;
          end else if (c_early_error) begin
            c_ack <= 1'b1;
            c_state <= C_ACK;
          end
        end

        // A request dropped by a fabric reset is completed without an answer
        C_BUSY: begin
          if (!c_request) begin
            c_withdrawn <= 1'b1;
          end
          if (c_answer) begin
            c_ack <= 1'b1;
            c_state <= C_ACK;
          end else if (c_rsp_valid) begin
            c_state <= C_IDLE;
          end
        end

        C_ACK: begin
          if (!c_request) begin
            c_ack <= 1'b0;
            c_state <= C_IDLE;
          end
        end

        default: begin
          c_state <= C_IDLE;
        end
      endcase
    end
  end

  // The response register has no reset, so a core reset while the fabric
  // side samples it cannot mix old and cleared bits. The early error answer
  // sets only the error bit for the same reason.
  always_ff @(posedge clk) begin
    if (c_answer) begin
      c_rsp_held <= c_rsp;
    end else if (c_early_error) begin
      c_rsp_held.error <= 1'b1;
    end
  end

endmodule
