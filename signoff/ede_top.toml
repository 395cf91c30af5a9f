include = "signoff/ede_top.common.toml"
design = "designs/ede_top.json"

[vars]
top_build = "build/ede_top"
revision = "base"
layout = "spares"

# Partitions: the channel group is the same in both revisions
[[macro]]
name = "ede_group"
lef = "build/ede_group/spares/views/ede_group.lef"
gds = "build/ede_group/spares/final/ede_group.gds"
lib = { slow = "build/ede_group/spares/views/ede_group_SS.lib", fast = "build/ede_group/spares/views/ede_group_FF.lib", typical = "build/ede_group/spares/views/ede_group_TT.lib" }
report = "build/signoff/ede_group/report.json"

[[macro]]
name = "ede_compare"
lef = "build/ede_compare/spares/views/ede_compare.lef"
gds = "build/ede_compare/spares/final/ede_compare.gds"
lib = { slow = "build/ede_compare/spares/views/ede_compare_SS.lib", fast = "build/ede_compare/spares/views/ede_compare_FF.lib", typical = "build/ede_compare/spares/views/ede_compare_TT.lib" }
report = "build/signoff/ede_compare/report.json"

# Spare cells go into the finished layout without moving any of its cells
[frozen]
start = "build/ede_top/base/results/6_final.def"
keep = ["placement", "pins", "outline", "ports"]
reason = "spare cells are added to the finished layout; no cell of it moves"
