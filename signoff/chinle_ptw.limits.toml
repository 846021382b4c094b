# Chinle-PTW limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for IR analysis
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x34 = 0.8

# functional clocks
[[timing.clock]]
name = "clk_walk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk_walk", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# TLB request and response
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# L2 read manager
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# register port on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# eight 256x128 data macros and two 256x34 tag macros
[[goal]]
figure = "macro_area_um2"
min = 11980
max = 11995

# testbench measurements from the workload run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_fill_wake_cycles"
max = 1

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.95

[[goal]]
figure = "bench_fill_cycles_per_line"
max = 2.0

# outline at RTL freeze: 50% starting utilization, 3:1 strip
[[goal]]
figure = "die_area_um2"
max = 37485
