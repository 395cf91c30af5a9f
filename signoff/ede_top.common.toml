include = "signoff/ede_top.limits.toml"
patience = 2

[files]
synth = "$top_build/synth/ede_top.v"
def = "$top_build/$revision/spares/results/6_final.def"
gds = "$top_build/$revision/$layout/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ede_top/common.sdc", "constraints/ede_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ede_top/common.sdc", "constraints/ede_top/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Capture FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["g_group*.u_fifo.write_gray", "g_group*.u_fifo.read_gray"]
stages = 2
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other clock (u_write_pointer_sync, u_read_pointer_sync)"

[[crossing]]
scheme = "qualified"
from = ["g_group*.u_fifo.tag_store"]
to = ["g_group*.u_fifo.cap_tag", "g_group*.u_fifo.cap_data"]
gated_by = ["g_group*.u_fifo.read_valid"]
reason = "tag entries are read on the core side only after the write pointer has passed its synchronizer: read_valid follows read_enable, which needs the synchronized pointer to differ from read_gray, and the entry was written at least two core edges before"

# Scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so the scan inputs reach only the scan ports of the partitions and the scan flops' unused inputs, and the tester holds them steady"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cap_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through u_reset.u_core_sync and u_reset.u_cap_sync in their own domains and through the bridges u_reset.u_cap_to_core and u_reset.u_core_to_cap in the other; the pointer synchronizers clear on either pin"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cap_n"]
modes = ["shift"]
reason = "test_mode hands the reset nets to the pins, past the synchronizers, and the tester holds both resets steady through every shift cycle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"
