{
 "top": "harq_slice",
 "files": [
  "rtl/common/harq_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x34.sv",
  "rtl/common/sram_128x64_2p.sv",
  "rtl/slice/slice_ctrl.sv",
  "rtl/slice/derate_bank_scheduler.sv",
  "rtl/slice/derate_lane_control.sv",
  "rtl/slice/derate_pass_control.sv",
  "rtl/slice/derate_read_add_write.sv",
  "rtl/slice/derate_row_packer.sv",
  "rtl/slice/derate_row_split.sv",
  "rtl/slice/derate_setup.sv",
  "rtl/slice/derate_matcher.sv",
  "rtl/slice/llr_buffer.sv",
  "rtl/slice/stage_buffer.sv",
  "rtl/slice/combiner.sv",
  "rtl/slice/wb_buffer.sv",
  "rtl/slice/harq_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "harq_slice_tb",
  "files": [
   "model/harq_model_pkg.sv",
   "tb/slice_random.sv",
   "tb/slice_stall.sv",
   "tb/slice_block.sv",
   "tb/slice_cb_driver.sv",
   "tb/slice_pf_feeder.sv",
   "tb/slice_wb_sink.sv",
   "tb/slice_eg_sink.sv",
   "tb/slice_status_monitor.sv",
   "tb/harq_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=edge",
   "+test=rate",
   "+test=length",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/harq_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/harq_slice.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
