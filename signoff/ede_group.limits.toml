# Channel group partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 1.5              # its share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_128x64 = 1.5, fakeram7_64x256 = 1.5 }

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

# Outline at RTL freeze: 157.248 x 129.6 um, the die that holds the
# partition at 48% utilization
[[goal]]
figure = "die_area_um2"
max = 20380
