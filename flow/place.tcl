source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
read_db $::env(RUN_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[llength $signal_wire_layers] > 0} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# REGIONS
# Groups of cells that the level's settings tie to one column each: a fence at
# the foot of the band over the column's north slice.
if {[info exists link_groups]} {
  source $::env(FLOW_DIR)/link_regions.tcl
}

# FIRST PLACEMENT AND SCAN
global_placement -density $place_density -skip_routability
source $::env(FLOW_DIR)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
# Repair works on the legal placement, so the placer keeps none of its own
# buffers: at the top, those that it put over the slices, where there are no
# rows, were legalized up to 270 um away, and their nets ran back and forth
# between the band and the channel.
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# A density screen serves the global placer only. The legalizer takes it for
# a hard blockage: at the top, repair buffers for column 0 could not stand in
# the band under the free span and ran between the band and the channel
# (run of 18:05).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# BUS REPEATERS
# Nets that cross the band to several columns get chains of strong repeaters
# along their routes before repair (flow/link_repeaters.tcl), which then
# leaves the chains as they stand: sized for area, such chains came down to
# BUFx2 to BUFx4, and repair on the global route put small buffers into them
# (read data to column 3: 418 ps for about 500 um, run record "The band's
# foot"). Without chains the read data reached column 3's copy in 477 ps
# through four repair buffers (final layout of 20:21).
if {[info exists bus_repeater_cell]} {
  source $::env(FLOW_DIR)/link_repeaters.tcl
  set bus_repeaters [insert_bus_repeaters]
  set bus_nets {}
  foreach name $bus_repeaters {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend bus_nets [$iterm getNet]
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net $bus_nets {
    $net setDoNotTouch 1
  }
  detailed_placement
}



# TIMING REPAIR
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The setup repair sizes drivers down, which left 463 pins of the top over
# the slew limit.
repair_design
detailed_placement

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
set reports $::env(RUN_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/place_failing.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_design_area > $reports/place_area.rpt
check_setup -unconstrained_endpoints -verbose > $reports/place_unconstrained.rpt
if {[file size $reports/place_unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see $reports/place_unconstrained.rpt"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(RUN_DIR)/place.odb
write_def $::env(RUN_DIR)/place.def
write_verilog $::env(RUN_DIR)/place.v
