# ============================================================================
# hwc.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/hwc.limits.toml"
design = "designs/hwc.json"

# On a routed layout the timing audit searches from each of the 3,311 port
# bits apart, before and after the exceptions, about 2.6 s a search at
# 110,000 cells: some 5 hours 20 minutes a mode, where the stock time-out is
# one hour (run 13 stopped at 4 hours with half of the second pass done).
patience = 7

[files]
synth = "build/hwc/1_synth.v"
def   = "build/hwc/6_final.def"
gds   = "build/hwc/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hwc_shift.sdc"]

# Macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Fixed and unused port bits
[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast",
          "axi_arid", "axi_arsize", "axi_arburst",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "spills are single 32-byte INCR beats with ID 0, aligned to the beat, and reads use ID 0 and 32-byte INCR beats (hwc interface, AXI4 master)"

[[allow]]
what   = "unread_input"
names  = ["lane_rd_offset[0]", "lane_rd_offset[1]", "lane_rd_offset[2]", "lane_rd_offset[3]", "lane_rd_offset[24]", "lane_rd_offset[25]", "lane_rd_offset[26]", "lane_rd_offset[27]",
            "lane_rd_offset[48]", "lane_rd_offset[49]", "lane_rd_offset[50]", "lane_rd_offset[51]", "lane_rd_offset[72]", "lane_rd_offset[73]", "lane_rd_offset[74]", "lane_rd_offset[75]",
            "lane_rd_offset[96]", "lane_rd_offset[97]", "lane_rd_offset[98]", "lane_rd_offset[99]", "lane_rd_offset[120]", "lane_rd_offset[121]", "lane_rd_offset[122]", "lane_rd_offset[123]",
            "lane_rd_offset[144]", "lane_rd_offset[145]", "lane_rd_offset[146]", "lane_rd_offset[147]", "lane_rd_offset[168]", "lane_rd_offset[169]", "lane_rd_offset[170]", "lane_rd_offset[171]",
          "axi_bid", "axi_rid", "axi_rlast", "ahb_htrans[0]"]
reason = "reads return whole 16-byte lines, so offset bits 3 to 0 are not used; with ID 0 only and the read beats of a burst counted, BID, RID and RLAST carry nothing new; AHB-Lite NONSEQ and SEQ transfers are served alike"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.h_req", "u_csr_cdc.c_ack", "u_csr_cdc.c_blocked", "u_csr_cdc.c_rsp_held",
          "u_csr_cdc.h_request", "u_csr_cdc.u_sync_core_reset.q", "u_csr_file.irq"]
reason = "request, acknowledge and core reset levels of the register crossing and the interrupt pass two flops each. The request and response data (h_req, c_rsp_held) have no reset and stay stable from before their handshake level rises until it is answered, or for two hclk edges after a fabric reset drops it, and are read a clock after that level"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset.meta", "u_fabric_reset.rst_n_out"]
reason = "fabric reset, asserted at once and released through two hclk flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.rst_n_out",
          "u_lane_low_reset.meta", "u_lane_low_reset.rst_n_out",
          "u_lane_high_reset.meta", "u_lane_high_reset.rst_n_out",
          "u_aw_reset.meta", "u_aw_reset.rst_n_out",
          "u_axi_reset.meta", "u_axi_reset.rst_n_out"]
reason = "core reset, asserted at once and released through two clk flops, in the core and by the lane and AXI4 output pins"

# Routing
[routing]
top_supply_layer = "M9"

# Power
[power]
mode     = "func"
workload = "test=workload"
