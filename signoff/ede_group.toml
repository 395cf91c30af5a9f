include = "signoff/ede_group.limits.toml"
design = "designs/ede_group.json"

[files]
synth = "build/ede_group/synth/ede_group.v"
def = "build/ede_group/spares/results/6_final.def"
gds = "build/ede_group/spares/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ede_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ede_group/shift.sdc"]

# Partition port budgets: every port is registered on both sides
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Macros of the other levels, whose models the top's testbench needs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Test pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "clock gates in the partition take scan_en as their test enable; test_mode is used at the top only"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# The top's bench with its checkers on the buses between the partitions, as
# a second bench of the group. The checkers reach inside the top, so this
# build runs on the RTL only.
[[extra_bench]]
top = "ede_tb"
files = [
  "rtl/ede_sram_256x32.sv",
  "rtl/ede_sram_256x64.sv",
  "rtl/ede_compare_lane.sv",
  "rtl/ede_compare_histogram.sv",
  "rtl/ede_compare_log.sv",
  "rtl/ede_compare.sv",
  "rtl/ede_regfile_64x64.sv",
  "rtl/ede_sync.sv",
  "rtl/ede_top_reset.sv",
  "rtl/ede_top_ingress.sv",
  "rtl/ede_top_capture_fifo.sv",
  "rtl/ede_top.sv",
  "tb/ede_tb_pkg.sv",
  "tb/ede_tb.sv",
]
inc = ["tb"]
defines = ["EDE_INNER_CHECKS"]
timescale = "1ps/1fs"
plusargs = [
  "+test=random",
  "+test=config",
  "+test=core_reset",
  "+test=cap_reset",
  "+test=both_resets +verilator+rand+reset+2",
  "+test=lost_sop",
  "+test=stall",
  "+test=spare",
  "+test=lost_records",
  "+test=resync_stuck",
  "+test=workload",
  "+test=saturation",
]

# Spare cells go into the finished layout without moving any of its cells
[frozen]
start = "build/ede_group/results/6_final.def"
keep = ["placement", "pins", "outline", "ports"]
reason = "spare cells are added to the finished layout; no cell of it moves"
