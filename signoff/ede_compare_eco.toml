# The compare partition with the histogram-bin change, made in metal on the
# spare cells of its base layout
include = "signoff/ede_compare.common.toml"
design = "build/eco/src/designs/ede_compare.json"

[files]
synth = "build/eco/ede_compare/synth/ede_compare.v"
def = "build/ede_compare/eco/results/6_final.def"
gds = "build/ede_compare/eco/results/6_final.gds"

[frozen]
start = "build/ede_compare/spares/results/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the change goes into the metal layers alone, on spare cells of the base layout"
