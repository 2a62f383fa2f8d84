# OUTLINE
# 2:1 outline from two rows of four slices under a band of top logic. The band
# height comes from the busiest cut of the band, about 2,900 horizontal wires
# once the ECO routes egress west, on M4 and M6 (20.8 and 15.6 tracks per um):
# 2,900 / (36.4 x 0.72) = 110 um. The outline is a whole number of rows and of
# 0.432 um columns (site and M5 pitch).
set die_width 816.48
set die_height 408.24
set core_margin 1.08
set band_height_min 110.0

# SLICES
# Column c holds slices 2c (north row, next to the band) and 2c+1 (south
# row), the two that share egress stream c.
set slice_master harq_slice
set slice_channel 10.8
set slice_halo 0.54

# PINS
# West to east after a free span as wide as egress; clock, reset and scan sit
# at mid-edge.
set pin_groups {
  {ingress_valid ingress_ready ingress_data* ingress_first ingress_last}
  {sbr_arvalid sbr_arready sbr_araddr* sbr_arid* sbr_arlen* sbr_arsize* sbr_arburst* sbr_arlock
   sbr_arcache* sbr_arprot* sbr_rvalid sbr_rready sbr_rdata* sbr_rid* sbr_rresp* sbr_rlast}
  {clk rst_n scan_en scan_in* scan_out*}
  {sbw_awvalid sbw_awready sbw_awaddr* sbw_awid* sbw_awlen* sbw_awsize* sbw_awburst* sbw_awlock
   sbw_awcache* sbw_awprot* sbw_wvalid sbw_wready sbw_wdata* sbw_wstrb* sbw_wlast
   sbw_bvalid sbw_bready sbw_bid* sbw_bresp*}
  {egress_valid* egress_ready* egress_data* egress_last* egress_id* egress_type*}
}
set pin_layers {M5 M7}
set pin_edge_margin 3.24

# The band under the free span is held sparse for the ECO's repeaters.
set free_span_density 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 43.2

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
# The two flops of the reset synchronizer (module reset_sync) stay plain.
set scan_chains 32
set scan_excluded {*u_reset_sync.*}

# PLACEMENT
set place_density 0.60
