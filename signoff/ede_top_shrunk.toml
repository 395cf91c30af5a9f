# Shrunk revision of the late change: the same netlist with the east edge
# moved in, the shrunk compare partition and the base channel groups
include = "signoff/ede_top.common.toml"
design = "designs/ede_top.json"

[vars]
top_build = "build/ede_top"
revision = "shrunk"

[[macro]]
name = "ede_compare"
lef = "build/ede_compare_shrunk/views/ede_compare.lef"
gds = "build/ede_compare_shrunk/final/ede_compare.gds"
lib = { slow = "build/ede_compare_shrunk/views/ede_compare_SS.lib", fast = "build/ede_compare_shrunk/views/ede_compare_FF.lib", typical = "build/ede_compare_shrunk/views/ede_compare_TT.lib" }
report = "build/signoff/ede_compare_shrunk/report.json"

# Netlist, scan chains and ports are those of the base layout after
# placement; west, south and north pins stay where they are, and the east
# pins keep their order on the new edge.
[frozen]
start = "build/ede_top/base/results/3_place.def"
keep = ["logic", "ports", "pin_order"]
reason = "the late change keeps the netlists and constraints frozen and moves only the east edge"
