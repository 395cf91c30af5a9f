# Shrunk revision of the late change: the same netlist in the narrower
# outline, with the spare cells of this release
include = "signoff/ede_compare.common.toml"
design = "designs/ede_compare.json"

[files]
synth = "build/ede_compare/synth/ede_compare.v"
def = "build/ede_compare_shrunk/spares/results/6_final.def"
gds = "build/ede_compare_shrunk/spares/results/6_final.gds"

# Spare cells go into the finished layout without moving any of its cells
[frozen]
start = "build/ede_compare_shrunk/results/6_final.def"
keep = ["placement", "pins", "outline", "ports"]
reason = "spare cells are added to the finished layout; no cell of it moves"
