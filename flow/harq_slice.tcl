# OUTLINE
# The core holds the netlist's cells with their scan flops, the taps and the
# SRAMs at 62% (7,328 + 138 + 11,893 um2 over 31,224 um2). Width less height
# follows from the top's 2:1 outline. Width and height are whole multiples of
# the site (0.054 um), the M5 pitch (0.048 um) and the row (0.27 um), so that
# copies at the top stay on grid.
set die_width 203.04
set die_height 155.52
set core_margin_x 0.432
set core_margin_y 0.54

# MACROS
set bank_master fakeram_256x128
set staging_master fakeram7_256x34
set writeback_master fakeregfile_128x64
set north_channel 14.04
set macro_halo 0.54

# PINS
# Groups west to east, each group in bit order.
set pin_groups {
  {cb_valid cb_ready cb_header cb_last cb_data*}
  {clk rst_n scan_en scan_in* scan_out*}
  {pf_valid pf_credit pf_data*}
  {wb_valid wb_ready wb_last wb_one wb_data*}
  {eg_valid eg_ready eg_first eg_last eg_data*}
  {st_*}
}
set pin_pitch 0.144
set pin_layer M5

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# POWER
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 1.2
# Rail ends beside an SRAM halo get a strap pair of their own this far inside
# the rows, unless a regular pair lies within the reach.
set rail_end_gap 1.08
set rail_end_reach 1.0
# The banks keep none, because their straps would also run up through the
# north channels, where the pf_ paths into the staging SRAMs are tight.
set rail_end_masters {fakeram7_256x34 fakeregfile_128x64}
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set macro_strap_pitch 2.16

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 4
set scan_excluded {}

# PLACEMENT
# Signal wires are estimated with the platform's mean values.
set place_density 0.72
set signal_wire_layers {}
set setup_margin 10

# CLOCK TREE
# The SRAMs' 55 ps of hold (60.5 with derate) asks for a clock before their
# flops', which their write paths can afford. The staging SRAMs stay in step
# with their flops, because pf_valid and pf_data reach them from the pins
# with 450 ps of the cycle gone.
set clock_max_skew 30
set macro_clock_offsets {fakeram_256x128 -50 fakeregfile_128x64 -50 fakeram7_256x34 0}
set macro_clock_reach 100
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer_delay 40
set macro_clock_wire_delay 0
set macro_clock_repeaters 0
set hold_margin 10
