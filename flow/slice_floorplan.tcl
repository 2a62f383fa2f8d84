source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/harq_slice.tcl
read_verilog $::env(NETLIST)
link_design harq_slice
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# OUTLINE
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_size {master} {
  set lib_master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$lib_master getWidth]] [ord::dbu_to_microns [$lib_master getHeight]]]
}

# Banks along the south edge. Each pair is mirrored then upright, so that the
# pins of both banks face one channel; the pairs stand back to back. The row
# of banks fills the core width, so no short row is left beside a bank.
set banks [macros_of $bank_master]
lassign [master_size $bank_master] bank_width bank_height
set bank_channel [expr {($core_right - $core_left - 7 * $bank_width) / 4.0}]
set x $core_left
foreach slot {MY channel R0 MY channel R0 MY channel R0 channel R0} {
  if {$slot eq "channel"} {
    set x [expr {$x + $bank_channel}]
    continue
  }
  set banks [lassign $banks bank]
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation $slot
  set x [expr {$x + $bank_width}]
}

# Staging and write-back SRAMs along the north edge, flush with the east end,
# below the pf_ and wb_ pins, in facing pairs like the banks.
set staging [macros_of $staging_master]
set writeback [macros_of $writeback_master]
lassign [master_size $staging_master] staging_width staging_height
lassign [master_size $writeback_master] writeback_width writeback_height
set north_width [expr {4 * $staging_width + 2 * $writeback_width + 3 * $north_channel}]
set x [expr {$core_right - $north_width}]
foreach slot {MY channel R0 MY channel R0 MY channel R0} kind {S - S S - S W - W} {
  if {$slot eq "channel"} {
    set x [expr {$x + $north_channel}]
    continue
  }
  if {$kind eq "S"} {
    set staging [lassign $staging sram]
    set height $staging_height
    set width $staging_width
  } else {
    set writeback [lassign $writeback sram]
    set height $writeback_height
    set width $writeback_width
  }
  # place_macro rounds onto the pin tracks; step down if that crossed the core.
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $slot
  if {[ord::dbu_to_microns [[$sram getBBox] yMax]] > $core_top} {
    $sram setPlacementStatus PLACED
    place_macro -macro_name [$sram getName] -location [list $x [expr {$y - 0.048}]] -orientation $slot
  }
  set x [expr {$x + $width}]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] llx lly
    puts [format "macro %-40s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns $llx] [ord::dbu_to_microns $lly]]
  }
}

# PINS
source $::env(FLOW_DIR)/pins.tcl
set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength [ports_in_order $group]]
}
set x [expr {($die_width - $pin_count * $pin_pitch) / 2.0}]
foreach group $pin_groups {
  set x [place_north_pins [ports_in_order $group] $x $pin_pitch $pin_layer $die_height]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source $::env(FLOW_DIR)/slice_power.tcl

# SCAN
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(RUN_DIR)/floorplan.odb
write_def $::env(RUN_DIR)/floorplan.def
