// ============================================================================
// hwc.sv : history window spill and fill controller, top
// ============================================================================

module hwc
  import hwc_pkg::*;
(
  // Clocks and resets
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            hclk,
  input  logic                            hresetn,

  // Match lanes, read requests
  input  logic [NUM_LANES-1:0]            lane_rd_valid,
  output logic [NUM_LANES-1:0]            lane_rd_ready,
  input  logic [NUM_LANES*FLOW_W-1:0]     lane_rd_flow,
  input  logic [NUM_LANES*OFFSET_W-1:0]   lane_rd_offset,

  // Match lanes, read responses
  output logic [NUM_LANES-1:0]            lane_rsp_valid,
  output logic [NUM_LANES*DATA_W-1:0]     lane_rsp_data,
  output logic [NUM_LANES-1:0]            lane_rsp_error,

  // Match lanes, appends
  input  logic [NUM_LANES-1:0]            lane_ap_valid,
  output logic [NUM_LANES-1:0]            lane_ap_ready,
  input  logic [NUM_LANES*FLOW_W-1:0]     lane_ap_flow,
  input  logic [NUM_LANES*DATA_W-1:0]     lane_ap_data,

  // Command port
  input  logic                            cmd_valid,
  output logic                            cmd_ready,
  input  logic [CMD_W-1:0]                cmd_data,

  // AXI4 master, write address
  output logic                            axi_awvalid,
  input  logic                            axi_awready,
  output logic [AXI_ID_W-1:0]             axi_awid,
  output logic [AXI_ADDR_W-1:0]           axi_awaddr,
  output logic [7:0]                      axi_awlen,
  output logic [2:0]                      axi_awsize,
  output logic [1:0]                      axi_awburst,

  // AXI4 master, write data
  output logic                            axi_wvalid,
  input  logic                            axi_wready,
  output logic [AXI_DATA_W-1:0]           axi_wdata,
  output logic [AXI_STRB_W-1:0]           axi_wstrb,
  output logic                            axi_wlast,

  // AXI4 master, write response
  input  logic                            axi_bvalid,
  output logic                            axi_bready,
  input  logic [AXI_ID_W-1:0]             axi_bid,
  input  logic [1:0]                      axi_bresp,

  // AXI4 master, read address
  output logic                            axi_arvalid,
  input  logic                            axi_arready,
  output logic [AXI_ID_W-1:0]             axi_arid,
  output logic [AXI_ADDR_W-1:0]           axi_araddr,
  output logic [7:0]                      axi_arlen,
  output logic [2:0]                      axi_arsize,
  output logic [1:0]                      axi_arburst,

  // AXI4 master, read data
  input  logic                            axi_rvalid,
  output logic                            axi_rready,
  input  logic [AXI_ID_W-1:0]             axi_rid,
  input  logic [AXI_DATA_W-1:0]           axi_rdata,
  input  logic [1:0]                      axi_rresp,
  input  logic                            axi_rlast,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [CSR_ADDR_W-1:0]           ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [CSR_DATA_W-1:0]           ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic [CSR_DATA_W-1:0]           ahb_hrdata,
  output logic                            ahb_hresp,
  output logic                            ahb_irq,

  // Scan
  input  logic                            scan_en,
  input  logic [15:0]                     scan_in,
  output logic [15:0]                     scan_out
);

endmodule
