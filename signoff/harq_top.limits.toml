kind = "block"
kit = "asap7"
cells = 70000                      # twice the top logic estimate of 35,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% budget; the slice holds 1.0%

[routing]
top_layer = "M7"                   # M8 and M9 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0                    # 200 MHz scan shift
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["sbr_*", "sbw_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"                         # scan ports and rst_n in functional mode
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"                         # every port in scan shift
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_llrs_per_cycle"    # FIGURE llrs_per_cycle of the sustained workload
min = 108

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 868.32 x 434.16 um, 2:1
max = 376990
