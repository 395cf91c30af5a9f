# The compare partition with the histogram-bin change, made in metal on the
# spare cells of its base layout
include = "signoff/ede_compare.common.toml"
design = "build/eco/src/designs/ede_compare.json"

[files]
synth = "build/eco/ede_compare/synth/ede_compare.v"
def = "build/ede_compare/eco/results/6_final.def"
gds = "build/ede_compare/eco/results/6_final.gds"

# The top's bench with its checkers on the buses between the partitions, on
# the changed sources, as a second bench of the partition. The checkers reach
# inside the top, so this build runs on the RTL only.
[[extra_bench]]
top = "ede_tb"
files = [
  "build/eco/src/rtl/ede_sram_256x128.sv",
  "build/eco/src/rtl/ede_sram_128x64.sv",
  "build/eco/src/rtl/ede_sram_64x256.sv",
  "build/eco/src/rtl/ede_clock_gate.sv",
  "build/eco/src/rtl/ede_rotator.sv",
  "build/eco/src/rtl/ede_accumulator.sv",
  "build/eco/src/rtl/ede_backsub.sv",
  "build/eco/src/rtl/ede_encoder.sv",
  "build/eco/src/rtl/ede_replay_input.sv",
  "build/eco/src/rtl/ede_replay_buffer.sv",
  "build/eco/src/rtl/ede_credit_return.sv",
  "build/eco/src/rtl/ede_page_queue.sv",
  "build/eco/src/rtl/ede_parity_store.sv",
  "build/eco/src/rtl/ede_expected_fetch.sv",
  "build/eco/src/rtl/ede_capture_skid.sv",
  "build/eco/src/rtl/ede_comparator.sv",
  "build/eco/src/rtl/ede_page_status.sv",
  "build/eco/src/rtl/ede_group.sv",
  "build/eco/src/rtl/ede_regfile_64x64.sv",
  "build/eco/src/rtl/ede_sync.sv",
  "build/eco/src/rtl/ede_top_reset.sv",
  "build/eco/src/rtl/ede_top_ingress.sv",
  "build/eco/src/rtl/ede_top_capture_fifo.sv",
  "build/eco/src/rtl/ede_top.sv",
  "build/eco/src/tb/ede_tb_pkg.sv",
  "build/eco/src/tb/ede_tb.sv",
]
inc = ["build/eco/src/tb"]
defines = ["EDE_INNER_CHECKS"]
timescale = "1ps/1fs"
plusargs = [
  "+test=random",
  "+test=config",
  "+test=core_reset",
  "+test=cap_reset",
  "+test=both_resets +verilator+rand+reset+2",
  "+test=lost_sop",
  "+test=stall",
  "+test=spare",
  "+test=lost_records",
  "+test=resync_stuck",
  "+test=workload",
  "+test=saturation",
]

[frozen]
start = "build/ede_compare/spares/results/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the change goes into the metal layers alone, on spare cells of the base layout"
