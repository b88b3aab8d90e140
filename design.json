{
 "top": "kokanee_txc",
 "files": [
  "rtl/txc_pkg.sv",
  "rtl/txc_clock_gate.sv",
  "rtl/txc_input_buffer.sv",
  "rtl/txc_merge.sv",
  "rtl/txc_tag_ctrl.sv",
  "rtl/txc_tag_bank.sv",
  "rtl/txc_miss_queue.sv",
  "rtl/txc_fill_buffer.sv",
  "rtl/txc_fifo_ram.sv",
  "rtl/txc_latency_fifo.sv",
  "rtl/txc_head_ctrl.sv",
  "rtl/txc_data_bank.sv",
  "rtl/txc_crossbar.sv",
  "rtl/txc_texel_decoder.sv",
  "rtl/txc_output.sv",
  "rtl/txc_back_end.sv",
  "rtl/kokanee_txc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.937,
   "target_ns": 0.937
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kokanee_txc_tb",
  "files": [
   "model/txc_ref_model.sv",
   "tb/kokanee_txc_stimulus.sv",
   "tb/kokanee_txc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=misses +seed=1",
   "+test=misses +seed=2",
   "+test=conflicts",
   "+test=config",
   "+test=backpressure",
   "+test=reset",
   "+test=fifo",
   "+test=order",
   "+test=drain"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/txc_ref_model.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/kokanee_txc_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
