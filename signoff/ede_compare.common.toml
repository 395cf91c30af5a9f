include = "signoff/ede_compare.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/ede_compare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ede_compare/shift.sdc"]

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
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Macros of the other levels, whose models the top's testbench needs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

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

# The results stream goes straight to the top's east pins: the block's 470 ps
# outside and the top's 100 ps share
[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
