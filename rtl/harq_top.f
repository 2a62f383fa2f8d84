rtl/common/harq_pkg.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/skid_buffer.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x34.sv
rtl/common/sram_128x64_2p.sv
rtl/slice/slice_ctrl.sv
rtl/slice/derate_bank_scheduler.sv
rtl/slice/derate_lane_control.sv
rtl/slice/derate_pass_control.sv
rtl/slice/derate_read_add_write.sv
rtl/slice/derate_row_packer.sv
rtl/slice/derate_row_split.sv
rtl/slice/derate_setup.sv
rtl/slice/derate_matcher.sv
rtl/slice/llr_buffer.sv
rtl/slice/stage_buffer.sv
rtl/slice/combiner.sv
rtl/slice/wb_buffer.sv
rtl/slice/harq_slice.sv
rtl/top/lru_arbiter.sv
rtl/top/softbuf_blocks.sv
rtl/top/softbuf_walk.sv
rtl/top/softbuf_prefetch.sv
rtl/top/softbuf_forward.sv
rtl/top/softbuf_gather.sv
rtl/top/softbuf_writer.sv
rtl/top/softbuf_engine.sv
rtl/top/cb_link.sv
rtl/top/cb_dispatcher.sv
rtl/top/cfg_regs.sv
rtl/top/reset_ctrl.sv
rtl/top/io_regs.sv
rtl/top/ingress_parser.sv
rtl/top/egress_word_queue.sv
rtl/top/egress_packer.sv
rtl/top/harq_top.sv
