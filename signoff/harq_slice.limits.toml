kind = "block"
kit = "asap7"
cells = 72000                      # twice the slice estimate of 36,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% budget; the top holds 2.0%

[routing]
top_layer = "M6"

[power.macro_mw]                   # stated SRAM power, added to each instance
fakeram_256x128 = 2.4
fakeram7_256x34 = 0.9
fakeregfile_128x64 = 0.9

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

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 203.04 x 155.52 um at 62% start utilization
max = 31577
