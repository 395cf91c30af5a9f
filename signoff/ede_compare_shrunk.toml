# Shrunk revision of the late change: the same netlist in the narrower outline
include = "signoff/ede_compare.common.toml"
design = "designs/ede_compare.json"

[files]
synth = "build/ede_compare/synth/ede_compare.v"
def = "build/ede_compare_shrunk/results/6_final.def"
gds = "build/ede_compare_shrunk/results/6_final.gds"

# The netlist, its scan chains and the ports are those of the base layout
# after placement; only buffers and sizes may differ. Later base steps rebuilt
# some cones of logic, which this revision does not.
[frozen]
start = "build/ede_compare/results/3_place.def"
keep = ["logic", "ports"]
reason = "the late change keeps the netlists and constraints frozen and redoes only the compare partition's layout"
