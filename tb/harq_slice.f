model/harq_model_pkg.sv
tb/slice_random.sv
tb/slice_stall.sv
tb/slice_block.sv
tb/slice_cb_driver.sv
tb/slice_pf_feeder.sv
tb/slice_wb_sink.sv
tb/slice_eg_sink.sv
tb/slice_status_monitor.sv
tb/harq_slice_tb.sv
