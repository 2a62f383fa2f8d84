source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/harq_top.tcl
read_verilog $::env(NETLIST)
link_design harq_top
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
set slice_lib [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice_lib getWidth]]
set slice_height [ord::dbu_to_microns [$slice_lib getHeight]]

# The four columns are centred, on the 0.432 um grid.
set columns_width [expr {4 * $slice_width + 3 * $slice_channel}]
set west [expr {0.432 * ceil(($core_left + $core_right - $columns_width) / 2.0 / 0.432)}]
set south_row $core_bottom
set north_row [expr {$south_row + $slice_height + $slice_channel}]
set band_bottom [expr {$north_row + $slice_height}]
set band_height [expr {$core_top - $band_bottom}]
if {$band_height < $band_height_min} {
  error [format "band of %.2f um is under %.1f um" $band_height $band_height_min]
}
puts [format "band: %.2f um tall above the slices" $band_height]

set index 0
foreach entry $slices {
  set inst [lindex $entry 1]
  set column [expr {$index / 2}]
  set x [expr {$west + $column * ($slice_width + $slice_channel)}]
  set y [expr {$index % 2 == 0 ? $north_row : $south_row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "slice %-24s at %.3f %.3f" [$inst getName] $x $y]
  incr index
}

# PINS
# One pitch for all groups, chosen so that the clock group is centred on the
# edge when the free span starts at the west end.
source $::env(FLOW_DIR)/pins.tcl
set counts {}
foreach group $pin_groups {
  lappend counts [llength [ports_in_order $group]]
}
lassign $counts ingress_count read_count clock_count write_count egress_count
set pin_west [expr {$core_left + $pin_edge_margin}]
set pin_pitch [expr {($die_width / 2.0 - $pin_west) / ($egress_count + $ingress_count + $read_count + $clock_count / 2.0)}]
puts [format "pins: %d at a pitch of %.4f um" [tcl::mathop::+ {*}$counts] $pin_pitch]

set free_span_end [expr {$pin_west + $egress_count * $pin_pitch}]
set x $free_span_end
foreach group $pin_groups {
  set x_start $x
  set x [place_north_pins [ports_in_order $group] $x $pin_pitch $pin_layers $die_height]
  puts [format "pins: %-14s %.3f to %.3f um" [lindex $group 0] $x_start $x]
}

# SPARSE BAND
# Room under the free span for the repeaters of the ECO's egress route, above
# the strip of column 0's link registers.
set screen_bottom [expr {$band_bottom + $link_rows * 0.27}]
create_blockage -region [list $core_left $screen_bottom $free_span_end $core_top] -max_density $free_span_density

# TAPS
# The channels beside the slices are too narrow for tapped rows, so the rows
# there are cut away by a side halo that spans them; only the channel between
# the two rows, which runs the full width, keeps rows.
set east [expr {$west + $columns_width}]
set side_halo [expr {max($slice_channel / 2.0, $west - $core_left, $core_right - $east) + 0.054}]

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $side_halo -halo_width_y $slice_halo

# POWER
source $::env(FLOW_DIR)/top_power.tcl

# SCAN
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(RUN_DIR)/floorplan.odb
write_def $::env(RUN_DIR)/floorplan.def
