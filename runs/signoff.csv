name,figure,value
harq_slice,bench_combine_cycles,1690
harq_slice,bench_derate_cycles,160
harq_slice,cell_area_um2,8565.59
harq_slice,core_area_um2,31224.1
harq_slice,die_area_um2,31576.8
harq_slice,excepted_endpoints,0
harq_slice,exceptions,1
harq_slice,hold_slack_ns,0.003726
harq_slice,period_ns,0.7407
harq_slice,power_mw,107.098
harq_slice,setup_slack_ns,0.001526
harq_slice,synth_cells,45852
harq_slice,timed_endpoints,44464
harq_slice,wire_length_um,527353
