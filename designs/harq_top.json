{
 "top": "harq_top",
 "files": [
  "rtl/common/harq_pkg.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/skid_buffer.sv",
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
  "rtl/slice/harq_slice.sv",
  "rtl/top/lru_arbiter.sv",
  "rtl/top/softbuf_blocks.sv",
  "rtl/top/softbuf_walk.sv",
  "rtl/top/softbuf_prefetch.sv",
  "rtl/top/softbuf_forward.sv",
  "rtl/top/softbuf_gather.sv",
  "rtl/top/softbuf_writer.sv",
  "rtl/top/softbuf_engine.sv",
  "rtl/top/cb_link.sv",
  "rtl/top/cb_dispatcher.sv",
  "rtl/top/cfg_regs.sv",
  "rtl/top/reset_ctrl.sv",
  "rtl/top/io_regs.sv",
  "rtl/top/ingress_parser.sv",
  "rtl/top/egress_word_queue.sv",
  "rtl/top/egress_packer.sv",
  "rtl/top/harq_top.sv"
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
  "sync": false
 },
 "bench": {
  "top": "harq_top_tb",
  "files": [
   "model/harq_model_pkg.sv",
   "tb/top_bench_pkg.sv",
   "tb/top_block.sv",
   "tb/top_packet.sv",
   "tb/top_reply.sv",
   "tb/top_scoreboard.sv",
   "tb/top_ingress_driver.sv",
   "tb/top_dram_model.sv",
   "tb/top_decoder.sv",
   "tb/top_reset_monitor.sv",
   "tb/harq_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 11,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=config",
   "+test=reset",
   "+test=edge",
   "+test=rate",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/harq_model_pkg.sv",
 "macros": [
  "harq_slice",
  "fakeram_256x128",
  "fakeram7_256x34",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/harq_top.sdc"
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
