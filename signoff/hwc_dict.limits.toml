# hwc_dict, final drop with shared dictionary slots: limits from the specification

kind = "block"
kit = "asap7"
cells = 172000                 # ceiling, twice the 86,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signal routing on M1 to M7

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.2

[timing]
max_delay_ns = 0.8333          # crossings and asynchronous inputs, one core period

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Ports, functional mode

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true                # scan ports may be added after synthesis
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Ports, scan shift mode

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the workload run

[[goal]]
figure = "bench_reads_per_cycle"
min = 8.0

[[goal]]
figure = "bench_commands_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_max"
max = 6

# Outline fixed at RTL freeze: the final drop's standard cells at the start of
# global placement (19,169 um2 with scan flops and taps) at 66% of the core
# outside the macros (31,505 um2), 1.6:1, with the 2.16 um core margin
[[goal]]
figure = "die_area_um2"
max = 62800
