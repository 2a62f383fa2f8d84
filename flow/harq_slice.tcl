# OUTLINE
# Width and height are whole multiples of the site (0.054 um), the M5 pitch
# (0.048 um) and the row (0.27 um), so that copies at the top stay on grid.
set die_width 192.24
set die_height 142.56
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
set place_density 0.72
