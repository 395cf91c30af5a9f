# Top level of the expected-data engine: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # its share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cap"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Replay links, west
[[timing.port]]
name = "rpl*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Capture streams, south
[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Results stream, east
[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test, clock and reset ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_words_per_kcycle"
min = 1000                     # one word per core cycle in every group

# Outline at RTL freeze: 805.518 x 196.02 um, the partition row at its
# utilization with the strips, about four times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 157898
