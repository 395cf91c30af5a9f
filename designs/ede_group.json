{
 "top": "ede_group",
 "files": [
  "rtl/ede_pkg.sv",
  "rtl/ede_sram_256x128.sv",
  "rtl/ede_sram_128x64.sv",
  "rtl/ede_sram_64x256.sv",
  "rtl/ede_clock_gate.sv",
  "rtl/ede_rotator.sv",
  "rtl/ede_accumulator.sv",
  "rtl/ede_backsub.sv",
  "rtl/ede_encoder.sv",
  "rtl/ede_replay_input.sv",
  "rtl/ede_replay_buffer.sv",
  "rtl/ede_credit_return.sv",
  "rtl/ede_page_queue.sv",
  "rtl/ede_parity_store.sv",
  "rtl/ede_expected_fetch.sv",
  "rtl/ede_capture_skid.sv",
  "rtl/ede_comparator.sv",
  "rtl/ede_page_status.sv",
  "rtl/ede_group.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ede_group_tb",
  "files": [
   "tb/ede_tb_pkg.sv",
   "tb/ede_group_tb_pkg.sv",
   "tb/ede_group_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ps/1fs",
  "seconds": 2,
  "plusargs": [
   "+test=random",
   "+test=random +seed=2",
   "+test=config",
   "+test=limits",
   "+test=abort",
   "+test=capture",
   "+test=core_reset",
   "+test=spare",
   "+test=pages",
   "+test=workload",
   "+test=resync_inside"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ede_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ede_group/config.mk",
  "sdc": [
   "constraints/ede_group/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_words_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}