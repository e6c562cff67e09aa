# Archerfish-DIR: the specification's limits for sign-off
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5                    # static drop on each supply net

[routing]
top_layer = "M7"                     # signal layers M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 3.0    # each 128x64 1R1W, for IR analysis
macro_mw.fakeram_256x128 = 6.0       # each 256x128 single port, for IR analysis

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0714                   # 933 MHz, a sixth of 5,600 MT/s
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.1428                   # AXI4-Lite, core clock divided by 2
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

# Ports, functional mode
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.070]
output_ns = [0.0, 1.070]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_request_rate_pct"    # one request per cycle
min = 100

[[goal]]
figure = "bench_line_rate_pct"       # one line per two cycles on each data port
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"  # first packet of a directory hit
max = 10

# Outline, fixed at RTL freeze: the bounding box of the L-shaped die that
# gives 52% starting utilization (263.736 x 203.850 um, notch north-east)
[[goal]]
figure = "die_area_um2"
max = 53770
