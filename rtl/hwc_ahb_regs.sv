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
    HELD,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_e;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  state_e                state;
  logic                  bus_transfer;
  logic                  address_phase;
  logic                  transfer;
  logic                  bad_transfer;
  logic                  held_write;
  logic [CSR_ADDR_W-1:0] held_addr;
  logic                  held_bad_size;

  // Address phase
  assign transfer      = ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ;
  assign bus_transfer  = ahb_hsel && ahb_hready && transfer;
  assign address_phase = (state == IDLE || state == ERROR_LAST) && bus_transfer;
  assign bad_transfer  = ahb_hsize != SIZE_WORD || h_core_reset;

  // Transfer control
  // A master that leaves reset at the edge after hresetn rises has its first
  // address phase sampled at the last edge of the synchronized reset. The
  // reset branch records the bus at every reset edge, and a transfer seen at
  // the last one waits in HELD until the front end is out of reset.
  // h_req has no reset, so a fabric reset leaves an abandoned request whole.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= bus_transfer ? HELD : IDLE;
      ahb_hreadyout <= !bus_transfer;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      h_req_valid <= 1'b0;
      held_write <= ahb_hwrite;
      held_addr <= ahb_haddr;
      held_bad_size <= ahb_hsize != SIZE_WORD;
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

        // Transfer recorded in the last reset cycle
        HELD: begin
          h_req.write <= held_write;
          h_req.addr <= held_addr;
          if (held_bad_size || h_core_reset) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            state <= START;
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
