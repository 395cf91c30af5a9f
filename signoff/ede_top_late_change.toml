# The late change's own check on the shrunk top: netlist, scan chains and
# ports are those of the base layout after placement; west, south and north
# pins stay where they are, and the east pins keep their order on the new
# edge. Run with --only frozen.
include = "signoff/ede_top.common.toml"
design = "designs/ede_top.json"

[vars]
top_build = "build/ede_top"
revision = "shrunk"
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
lef = "build/ede_compare_shrunk/spares/views/ede_compare.lef"
gds = "build/ede_compare_shrunk/spares/final/ede_compare.gds"
lib = { slow = "build/ede_compare_shrunk/spares/views/ede_compare_SS.lib", fast = "build/ede_compare_shrunk/spares/views/ede_compare_FF.lib", typical = "build/ede_compare_shrunk/spares/views/ede_compare_TT.lib" }
report = "build/signoff/ede_compare_shrunk/report.json"

# The spare flops of this release are registers that the base revision
# after placement lacks; they are tied and drive nothing.
[frozen]
start = "build/ede_top/base/results/3_place.def"
keep = ["logic", "ports", "pin_order"]
reason = "the late change keeps the netlists and constraints frozen and moves only the east edge"
except = ["spare_*_SDFHx1"]
