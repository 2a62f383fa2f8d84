rtl/common/harq_pkg.sv
rtl/common/clock_gate.sv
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
