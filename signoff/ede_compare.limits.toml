# Compare partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000

[limits]
ir_drop_pct = 1.5              # its share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 118.368 x 129.6 um, the die that holds the
# partition at 47% utilization
[[goal]]
figure = "die_area_um2"
max = 15341
