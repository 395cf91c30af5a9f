include = "signoff/ede_compare.common.toml"
design = "designs/ede_compare.json"

[files]
synth = "build/ede_compare/synth/ede_compare.v"
def = "build/ede_compare/results/6_final.def"
gds = "build/ede_compare/results/6_final.gds"

