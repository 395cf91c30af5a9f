# The late change's own check on the shrunk compare partition: netlist, scan
# chains and ports are those of the base layout after placement; only
# buffers and sizes may differ. Later base steps rebuilt some cones of
# logic, which this revision does not. Run with --only frozen.
include = "signoff/ede_compare.common.toml"
design = "designs/ede_compare.json"

[files]
synth = "build/ede_compare/synth/ede_compare.v"
def = "build/ede_compare_shrunk/spares/results/6_final.def"
gds = "build/ede_compare_shrunk/spares/results/6_final.gds"

# The spare flops of this release are registers that the base revision
# after placement lacks; they are tied and drive nothing.
[frozen]
start = "build/ede_compare/results/3_place.def"
keep = ["logic", "ports"]
reason = "the late change keeps the netlists and constraints frozen and redoes only the compare partition's layout"
except = ["spare_*_SDFHx1"]
