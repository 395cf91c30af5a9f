# The top of the shrunk revision around its compare partition with the
# histogram-bin change; the top's own files are those of its spare-cell
# base, and only its merged GDS takes the changed partition
include = "signoff/ede_top.common.toml"
design = "build/eco/src/designs/ede_top.json"

[vars]
top_build = "build/ede_top"
revision = "shrunk"
layout = "eco"

# Partitions: the channel group is the same in both revisions
[[macro]]
name = "ede_group"
lef = "build/ede_group/spares/views/ede_group.lef"
gds = "build/ede_group/spares/final/ede_group.gds"
lib = { slow = "build/ede_group/spares/views/ede_group_SS.lib", fast = "build/ede_group/spares/views/ede_group_FF.lib", typical = "build/ede_group/spares/views/ede_group_TT.lib" }
report = "build/signoff/ede_group_eco/report.json"

[[macro]]
name = "ede_compare"
lef = "build/ede_compare_shrunk/eco/views/ede_compare.lef"
gds = "build/ede_compare_shrunk/eco/final/ede_compare.gds"
lib = { slow = "build/ede_compare_shrunk/eco/views/ede_compare_SS.lib", fast = "build/ede_compare_shrunk/eco/views/ede_compare_FF.lib", typical = "build/ede_compare_shrunk/eco/views/ede_compare_TT.lib" }
report = "build/signoff/ede_compare_shrunk_eco/report.json"
