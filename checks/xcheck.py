#!/usr/bin/env python3
# ==============================================================================
# xcheck.py : reset testbench for unknown control outputs
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

CONTROL_OUTPUTS = [
    "lane_rd_ready", "lane_rsp_valid", "lane_rsp_error", "lane_ap_ready", "cmd_ready",
    "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid", "axi_rready",
    "ahb_hreadyout", "ahb_hresp", "ahb_irq",
]
RESET_CYCLES = 10
SETTLE_CYCLES = 16
CHECK_CYCLES = 400


def testbench(resets):
    checks = "\n".join(
        f"      if ($isunknown({name})) begin\n"
        f"        $error(\"xcheck: {name} is %b at cycle %0d after reset\", {name}, cycle);\n"
        f"        failures++;\n"
        f"      end"
        for name in CONTROL_OUTPUTS)
    return f"""\
`timescale 1ns/1ps
module xcheck_tb;
  import hwc_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = {resets['rst_n']};
  logic hresetn = {resets['hresetn']};

  logic [NUM_LANES-1:0]          lane_rd_valid = '0;
  logic [NUM_LANES-1:0]          lane_rd_ready;
  logic [NUM_LANES*FLOW_W-1:0]   lane_rd_flow = 'x;
  logic [NUM_LANES*OFFSET_W-1:0] lane_rd_offset = 'x;
  logic [NUM_LANES-1:0]          lane_rsp_valid;
  logic [NUM_LANES*DATA_W-1:0]   lane_rsp_data;
  logic [NUM_LANES-1:0]          lane_rsp_error;
  logic [NUM_LANES-1:0]          lane_ap_valid = '0;
  logic [NUM_LANES-1:0]          lane_ap_ready;
  logic [NUM_LANES*FLOW_W-1:0]   lane_ap_flow = 'x;
  logic [NUM_LANES*DATA_W-1:0]   lane_ap_data = 'x;
  logic                          cmd_valid = 1'b0;
  logic                          cmd_ready;
  logic [CMD_W-1:0]              cmd_data = 'x;
  logic                          axi_awvalid;
  logic                          axi_awready = 1'b0;
  logic [AXI_ID_W-1:0]           axi_awid;
  logic [AXI_ADDR_W-1:0]         axi_awaddr;
  logic [7:0]                    axi_awlen;
  logic [2:0]                    axi_awsize;
  logic [1:0]                    axi_awburst;
  logic                          axi_wvalid;
  logic                          axi_wready = 1'b0;
  logic [AXI_DATA_W-1:0]         axi_wdata;
  logic [AXI_STRB_W-1:0]         axi_wstrb;
  logic                          axi_wlast;
  logic                          axi_bvalid = 1'b0;
  logic                          axi_bready;
  logic [AXI_ID_W-1:0]           axi_bid = 'x;
  logic [1:0]                    axi_bresp = 'x;
  logic                          axi_arvalid;
  logic                          axi_arready = 1'b0;
  logic [AXI_ID_W-1:0]           axi_arid;
  logic [AXI_ADDR_W-1:0]         axi_araddr;
  logic [7:0]                    axi_arlen;
  logic [2:0]                    axi_arsize;
  logic [1:0]                    axi_arburst;
  logic                          axi_rvalid = 1'b0;
  logic                          axi_rready;
  logic [AXI_ID_W-1:0]           axi_rid = 'x;
  logic [AXI_DATA_W-1:0]         axi_rdata = 'x;
  logic [1:0]                    axi_rresp = 'x;
  logic                          axi_rlast = 'x;
  logic                          ahb_hsel = 1'b0;
  logic [CSR_ADDR_W-1:0]         ahb_haddr = 'x;
  logic [1:0]                    ahb_htrans = 2'b00;
  logic                          ahb_hwrite = 'x;
  logic [2:0]                    ahb_hsize = 'x;
  logic [CSR_DATA_W-1:0]         ahb_hwdata = 'x;
  logic                          ahb_hready = 1'b1;
  logic                          ahb_hreadyout;
  logic [CSR_DATA_W-1:0]         ahb_hrdata;
  logic                          ahb_hresp;
  logic                          ahb_irq;
  logic                          scan_en = 1'b0;
  logic [15:0]                   scan_in = 'x;
  logic [15:0]                   scan_out;

  hwc u_dut (.*);

  // Core clock 833 ps, fabric clock 2.5 ns
  always #0.4165 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Write channels ready on alternate cycles, so that a stray valid would move
  always @(posedge clk) begin
    axi_awready <= ~axi_awready;
    axi_wready <= ~axi_wready;
    axi_arready <= ~axi_arready;
  end

  int failures = 0;

  initial begin
    repeat ({RESET_CYCLES}) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat ({SETTLE_CYCLES}) @(posedge clk);
    for (int cycle = 0; cycle < {CHECK_CYCLES}; cycle++) begin
      @(negedge clk);
{checks}
    end
    if (failures == 0) begin
      $display("xcheck: PASS, {len(CONTROL_OUTPUTS)} control outputs known over {CHECK_CYCLES} cycles after reset");
    end else begin
      $error("xcheck: FAIL, %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("out")
    parser.add_argument("--fault", help="lines 'withhold RESET': that reset is never asserted")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    resets = {"rst_n": "1'b0", "hresetn": "1'b0"}
    if args.fault:
        for line in Path(args.fault).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "withhold" and words[1] in resets:
                resets[words[1]] = "1'b1"
                print(f"xcheck: fault, {words[1]} never asserted")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "xcheck_tb.sv").write_text(testbench(resets))
    root = Path.cwd()
    files = [root / name for name in design["files"]]
    files += sorted(root.glob("tb/models/*.sv"))
    files.append(out / "xcheck_tb.sv")
    defines = [f"+define+{name}={value}" for name, value in (design.get("defines") or {}).items()]
    (out / "files.f").write_text("".join(f"{entry}\n" for entry in defines + [str(f) for f in files]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
