// ============================================================================
// hwc_ahb_regs.sv : AHB-Lite register slave on hclk
// ============================================================================

module hwc_ahb_regs
  import hwc_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hrst_n,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [CSR_ADDR_W-1:0] ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [CSR_DATA_W-1:0] ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [CSR_DATA_W-1:0] ahb_hrdata,
  output logic                  ahb_hresp,

  // Register crossing
  output logic                  h_req_valid,
  output csr_req_t              h_req,
  input  logic                  h_rsp_valid,
  input  csr_rsp_t              h_rsp,
  input  logic                  h_core_reset
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_e;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  state_e state;
  logic   address_phase;
  logic   transfer;
  logic   bad_transfer;

  // Address phase
  assign transfer      = ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ;
  assign address_phase = (state == IDLE || state == ERROR_LAST) && ahb_hsel && ahb_hready && transfer;
  assign bad_transfer  = ahb_hsize != SIZE_WORD || h_core_reset;

  // Transfer control
  // h_req has no reset. A fabric reset that drops the request must leave its
  // data alone, because the core may still take the request whole.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      h_req_valid <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          state <= IDLE;
          if (address_phase) begin
            h_req.write <= ahb_hwrite;
            h_req.addr <= ahb_haddr;
            ahb_hreadyout <= 1'b0;
            if (bad_transfer) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= START;
            end
          end
        end

        // Write data is on the bus from the first data phase cycle
        START: begin
          h_req.wdata <= ahb_hwdata;
          h_req_valid <= 1'b1;
          state <= WAIT;
        end

        WAIT: begin
          if (h_rsp_valid) begin
            h_req_valid <= 1'b0;
            if (h_rsp.error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              ahb_hrdata <= h_rsp.rdata;
              ahb_hreadyout <= 1'b1;
              state <= IDLE;
            end
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state <= ERROR_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
