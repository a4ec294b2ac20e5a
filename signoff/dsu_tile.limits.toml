# Vaquita-DSU tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 34400                      # ceiling: twice the planned 17,200 cells at ENGINES = 4 (trial synthesis 17,151)

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop; the top has 2.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at 54% utilization, 79.488 x 75.6 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6010
