// ============================================================================
// hwc_csr_file.sv : control, status, counters and table window
// ============================================================================

module hwc_csr_file
  import hwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Register access from the crossing
  input  logic                  c_req_valid,
  input  csr_req_t              c_req,
  output logic                  c_rsp_valid,
  output csr_rsp_t              c_rsp,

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

  // Events and status
  input  hwc_events_t           ev,
  input  logic                  ev_drop,
  input  logic                  clearing,

  // Error capture
  input  logic                  ev_cmd_error_in,
  input  cmd_err_e              err_code_in,
  input  logic [CMD_W-1:0]      err_cmd_in,
  input  logic                  ev_axi_error_in,
  input  logic                  ev_axi_both_in,
  input  logic [AXI_ADDR_W-1:0] axi_err_addr_in,
  input  logic                  axi_err_write_in,

  // Control
  output logic                  enable,
  output logic [3:0]            write_age,
  output logic                  irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [CSR_ADDR_W-1:0] ADDR_ID              = 8'h00;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CTRL            = 8'h04;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS          = 8'h08;
  localparam logic [CSR_ADDR_W-1:0] ADDR_IRQ_STATUS      = 8'h0C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_HITS            = 8'h10;
  localparam logic [CSR_ADDR_W-1:0] ADDR_MISSES          = 8'h14;
  localparam logic [CSR_ADDR_W-1:0] ADDR_REFETCHES       = 8'h18;
  localparam logic [CSR_ADDR_W-1:0] ADDR_EVICTIONS       = 8'h1C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_FILLS           = 8'h20;
  localparam logic [CSR_ADDR_W-1:0] ADDR_SPILLS          = 8'h24;
  localparam logic [CSR_ADDR_W-1:0] ADDR_COMMANDS        = 8'h28;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CMD_ERRORS      = 8'h2C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_AXI_ERRORS      = 8'h30;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_CODE        = 8'h34;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_CMD_LO      = 8'h38;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_CMD_HI      = 8'h3C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_AXI_ERR_ADDR_LO = 8'h40;
  localparam logic [CSR_ADDR_W-1:0] ADDR_AXI_ERR_ADDR_HI = 8'h44;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TBL_INDEX       = 8'h50;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TBL_DATA_LO     = 8'h54;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TBL_DATA_HI     = 8'h58;
  localparam logic [CSR_ADDR_W-1:0] ADDR_TBL_CTRL        = 8'h5C;

  localparam logic [15:0] ID_MAGIC = 16'h4857;

`ifdef HWC_DICT_SHARING
  localparam logic DICT_BUILT = 1'b1;
`else
  localparam logic DICT_BUILT = 1'b0;
`endif

  // Counters, in address order from ADDR_HITS
  localparam int CNT_HITS       = 0;
  localparam int CNT_MISSES     = 1;
  localparam int CNT_REFETCHES  = 2;
  localparam int CNT_EVICTIONS  = 3;
  localparam int CNT_FILLS      = 4;
  localparam int CNT_SPILLS     = 5;
  localparam int CNT_COMMANDS   = 6;
  localparam int CNT_CMD_ERRORS = 7;
  localparam int CNT_AXI_ERRORS = 8;
  localparam int NUM_COUNTERS   = 9;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic                    read_access;
  logic                    write_access;
  logic                    write_ctrl;
  logic                    write_irq_status;
  logic                    write_err_code;
  logic                    write_tbl_index;
  logic                    write_tbl_data_lo;
  logic                    write_tbl_data_hi;
  logic                    write_tbl_ctrl;
  logic [NUM_COUNTERS-1:0] write_counter;

  assign read_access       = c_req_valid && !c_req.write;
  assign write_access      = c_req_valid && c_req.write;
  assign write_ctrl        = write_access && c_req.addr == ADDR_CTRL;
  assign write_irq_status  = write_access && c_req.addr == ADDR_IRQ_STATUS;
  assign write_err_code    = write_access && c_req.addr == ADDR_ERR_CODE;
  assign write_tbl_index   = write_access && c_req.addr == ADDR_TBL_INDEX;
  assign write_tbl_data_lo = write_access && c_req.addr == ADDR_TBL_DATA_LO;
  assign write_tbl_data_hi = write_access && c_req.addr == ADDR_TBL_DATA_HI;
  assign write_tbl_ctrl    = write_access && c_req.addr == ADDR_TBL_CTRL;

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_counter[i] = write_access && c_req.addr == ADDR_HITS + CSR_ADDR_W'(4 * i);
    end
  end

  // ==========================================================================
  // Control and interrupt
  // ==========================================================================

  logic       irq_axi_en;
  logic       irq_cmd_en;
  logic [1:0] irq_status;
  logic [1:0] irq_clear;

  assign irq_clear = write_irq_status ? c_req.wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      write_age <= 4'd8;
      irq_axi_en <= 1'b0;
      irq_cmd_en <= 1'b0;
      irq_status <= 2'b00;
      irq <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= c_req.wdata[0];
        write_age <= c_req.wdata[11:8];
        irq_axi_en <= c_req.wdata[16];
        irq_cmd_en <= c_req.wdata[17];
      end

      // A new event wins over a clear in the same cycle
      irq_status <= (irq_status & ~irq_clear) | {ev_cmd_error_in, ev_axi_error_in};

      irq <= |(irq_status & {irq_cmd_en, irq_axi_en});
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [31:0] counter [NUM_COUNTERS];
  logic [3:0]  increment [NUM_COUNTERS];

  assign increment[CNT_HITS]       = ev.hits;
  assign increment[CNT_MISSES]     = {3'b000, ev.miss};
  assign increment[CNT_REFETCHES]  = {3'b000, ev.refetch};
  assign increment[CNT_EVICTIONS]  = {3'b000, ev.evict};
  assign increment[CNT_FILLS]      = {3'b000, ev.fill};
  assign increment[CNT_SPILLS]     = {3'b000, ev.spill};
  assign increment[CNT_COMMANDS]   = {3'b000, ev.cmd};
  assign increment[CNT_CMD_ERRORS] = {3'b000, ev.cmd_error} + {3'b000, ev_drop};
  assign increment[CNT_AXI_ERRORS] = {3'b000, ev.axi_error} + {3'b000, ev_axi_both_in};

  // A write clears the counter but keeps the events of that cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (write_counter[i]) begin
        counter[i] <= 32'(increment[i]);
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // ==========================================================================
  // Error capture
  // ==========================================================================

  logic                  err_valid;
  cmd_err_e              err_code;
  logic [CMD_W-1:0]      err_cmd;
  logic                  err_clear;
  logic [AXI_ADDR_W-1:0] axi_err_addr;
  logic                  axi_err_write;

  assign err_clear = write_err_code;

  // The first command error since ERR_CODE was written is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_code <= CERR_NONE;
      err_cmd <= '0;
    end else if (ev_cmd_error_in && (!err_valid || err_clear)) begin
      err_valid <= 1'b1;
      err_code <= err_code_in;
      err_cmd <= err_cmd_in;
    end else if (err_clear) begin
      err_valid <= 1'b0;
    end
  end

  // The first AXI4 error since IRQ_STATUS.AXI was cleared is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err_addr <= '0;
      axi_err_write <= 1'b0;
    end else if (ev_axi_error_in && (!irq_status[0] || irq_clear[0])) begin
      axi_err_addr <= axi_err_addr_in;
      axi_err_write <= axi_err_write_in;
    end
  end

  // ==========================================================================
  // Table window
  // ==========================================================================

  typedef enum logic [1:0] {
    TBL_IDLE,
    TBL_REQUEST,
    TBL_WAIT,
    TBL_DATA
  } tbl_state_e;

  tbl_state_e        tbl_state;
  logic [FLOW_W-1:0] tbl_index;
  logic              tbl_dedupe;
  logic [31:0]       tbl_data_lo;
  logic [31:0]       tbl_data_hi;
  logic              tbl_read;
  logic              tbl_write;
  logic              tbl_start;
  logic              tbl_grant;

  assign tbl_start = write_tbl_ctrl && c_req.wdata[1:0] != 2'b00;
  assign tbl_grant = tbl_dedupe ? dd_req_grant : ctx_req_grant;

  // Context and dedupe ports
  assign ctx_req_valid = tbl_state == TBL_REQUEST && !tbl_dedupe;
  assign ctx_req_flow  = tbl_index;
  assign ctx_wr_en     = tbl_state == TBL_DATA && tbl_write && !tbl_dedupe;
  assign ctx_wr_data   = {tbl_data_hi, tbl_data_lo};
  assign dd_req_valid  = tbl_state == TBL_REQUEST && tbl_dedupe;
  assign dd_req_index  = tbl_index[DICT_REF_W-1:0];
  assign dd_wr_en      = tbl_state == TBL_DATA && tbl_write && tbl_dedupe;
  assign dd_wr_data    = {tbl_data_hi, tbl_data_lo};

  // With both TBL_CTRL bits set, the entry and TBL_DATA are swapped in one
  // access, because the write data is TBL_DATA as it was before the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_state <= TBL_IDLE;
      tbl_index <= '0;
      tbl_dedupe <= 1'b0;
      tbl_data_lo <= '0;
      tbl_data_hi <= '0;
      tbl_read <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      if (write_tbl_index) begin
        tbl_index <= c_req.wdata[FLOW_W-1:0];
        tbl_dedupe <= c_req.wdata[16];
      end
      if (write_tbl_data_lo) begin
        tbl_data_lo <= c_req.wdata;
      end
      if (write_tbl_data_hi) begin
        tbl_data_hi <= c_req.wdata;
      end

      case (tbl_state)
        TBL_IDLE: begin
          if (tbl_start) begin
            tbl_read <= c_req.wdata[0];
            tbl_write <= c_req.wdata[1];
            tbl_state <= TBL_REQUEST;
          end
        end

        TBL_REQUEST: begin
          if (tbl_grant) begin
            tbl_state <= TBL_WAIT;
          end
        end

        TBL_WAIT: begin
          tbl_state <= TBL_DATA;
        end

        TBL_DATA: begin
          if (tbl_read) begin
            {tbl_data_hi, tbl_data_lo} <= tbl_dedupe ? dd_rd_data : ctx_rd_data;
          end
          tbl_state <= TBL_IDLE;
        end

        default: begin
          tbl_state <= TBL_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (c_req.addr)
      ADDR_ID:              read_data = {ID_MAGIC, 8'(NUM_SLOTS), 7'b0, DICT_BUILT};
      ADDR_CTRL:            read_data = {14'b0, irq_cmd_en, irq_axi_en, 4'b0, write_age, 7'b0, enable};
      ADDR_STATUS:          read_data = {31'b0, clearing};
      ADDR_IRQ_STATUS:      read_data = {30'b0, irq_status};
      ADDR_HITS:            read_data = counter[CNT_HITS];
      ADDR_MISSES:          read_data = counter[CNT_MISSES];
      ADDR_REFETCHES:       read_data = counter[CNT_REFETCHES];
      ADDR_EVICTIONS:       read_data = counter[CNT_EVICTIONS];
      ADDR_FILLS:           read_data = counter[CNT_FILLS];
      ADDR_SPILLS:          read_data = counter[CNT_SPILLS];
      ADDR_COMMANDS:        read_data = counter[CNT_COMMANDS];
      ADDR_CMD_ERRORS:      read_data = counter[CNT_CMD_ERRORS];
      ADDR_AXI_ERRORS:      read_data = counter[CNT_AXI_ERRORS];
      ADDR_ERR_CODE:        read_data = {err_valid, 27'b0, err_code};
      ADDR_ERR_CMD_LO:      read_data = err_cmd[31:0];
      ADDR_ERR_CMD_HI:      read_data = err_cmd[63:32];
      ADDR_AXI_ERR_ADDR_LO: read_data = axi_err_addr[31:0];
      ADDR_AXI_ERR_ADDR_HI: read_data = {axi_err_write, 23'b0, axi_err_addr[39:32]};
      ADDR_TBL_INDEX:       read_data = {15'b0, tbl_dedupe, 4'b0, tbl_index};
      ADDR_TBL_DATA_LO:     read_data = tbl_data_lo;
      ADDR_TBL_DATA_HI:     read_data = tbl_data_hi;
      ADDR_TBL_CTRL:        read_data = '0;
      default:              mapped = 1'b0;
    endcase
  end

  // Table window accesses answer when the table access is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_rsp_valid <= 1'b0;
      c_rsp <= '0;
    end else begin
      c_rsp_valid <= (c_req_valid && !tbl_start) || tbl_state == TBL_DATA;
      if (c_req_valid) begin
        c_rsp.error <= !mapped;
        c_rsp.rdata <= read_access ? read_data : '0;
      end
    end
  end

endmodule
