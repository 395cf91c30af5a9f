include = "signoff/ede_top.common.toml"
design = "designs/ede_top.json"

[vars]
top_build = "build/ede_top"
revision = "base"

[[macro]]
name = "ede_compare"
lef = "build/ede_compare/views/ede_compare.lef"
gds = "build/ede_compare/final/ede_compare.gds"
lib = { slow = "build/ede_compare/views/ede_compare_SS.lib", fast = "build/ede_compare/views/ede_compare_FF.lib", typical = "build/ede_compare/views/ede_compare_TT.lib" }
report = "build/signoff/ede_compare/report.json"

