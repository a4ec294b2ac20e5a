# Vaquita-DSU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the planned 30,000 own cells (first synthesis 29,731)

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; the tile has 1.0%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0  # each reorder SRAM, for analysis

# clocks by mode: functional at 900 MHz and 250 MHz, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# core request and result ports (the cores abut)
[[timing.port]]
name = ["req*", "res*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, against cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload and uncontended latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_b64_results_per_cycle"
min = 1.6                          # 0.4 per engine, at ENGINES = 4

[[goal]]
figure = "bench_b64_latency_cycles"
max = 44

# outline from the tiles at 54% utilization, 639.36 x 159.84 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 102200
