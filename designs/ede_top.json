{
 "top": "ede_top",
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
  "rtl/ede_group.sv",
  "rtl/ede_sram_256x32.sv",
  "rtl/ede_sram_256x64.sv",
  "rtl/ede_compare_lane.sv",
  "rtl/ede_compare_histogram.sv",
  "rtl/ede_compare_log.sv",
  "rtl/ede_compare.sv",
  "rtl/ede_regfile_64x64.sv",
  "rtl/ede_sync.sv",
  "rtl/ede_top_reset.sv",
  "rtl/ede_top_ingress.sv",
  "rtl/ede_top_capture_fifo.sv",
  "rtl/ede_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "clk_cap",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cap_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ede_tb",
  "files": [
   "tb/ede_tb_pkg.sv",
   "tb/ede_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ps/1fs",
  "seconds": 4,
  "plusargs": [
   "+test=random",
   "+test=random +seed=2",
   "+test=config",
   "+test=core_reset,reset_dump",
   "+test=cap_reset",
   "+test=both_resets +verilator+rand+reset+2",
   "+test=lost_sop",
   "+test=stall,stalled_dumps",
   "+test=spare,dump_overrun",
   "+test=lost_records",
   "+test=resync_stuck,bunched_dumps",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ede_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram7_64x256",
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeregfile_64x64",
  "ede_group",
  "ede_compare"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ede_top/config.mk",
  "sdc": [
   "constraints/ede_top/func.sdc"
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