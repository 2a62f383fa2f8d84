model/harq_model_pkg.sv
tb/top_bench_pkg.sv
tb/top_block.sv
tb/top_packet.sv
tb/top_reply.sv
tb/top_scoreboard.sv
tb/top_ingress_driver.sv
tb/top_dram_model.sv
tb/top_decoder.sv
tb/top_reset_monitor.sv
tb/harq_top_tb.sv
