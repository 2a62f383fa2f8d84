source $::env(FLOW_DIR)/read_views.tcl
set extract_fault_args {}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
source $::env(FLOW_DIR)/harq_top.tcl
source $::env(FLOW_DIR)/harq_top_route.tcl
source $::env(ECO_DIR)/eco_settings.tcl
source $::env(ECO_DIR)/eco_nets.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# BASE LAYOUT UNDER THE ECO CONSTRAINTS
estimate_parasitics -global_routing
set egress_ports [get_ports {egress_*}]
set softbuf_ports [get_ports {sbr_* sbw_*}]
report_checks -path_delay max -through $egress_ports -group_path_count 10 -fields {cap slew} > $reports/base_egress_setup.rpt
report_checks -path_delay max -through $softbuf_ports -group_path_count 10 -fields {cap slew} > $reports/base_softbuf_setup.rpt
report_port_slack base

# FROZEN CELLS
# Clock buffers and clock gates keep their masters and places, and no repair
# may buffer a clock net.
lassign [clock_cells] frozen_cells clock_nets
dict for {name inst} $frozen_cells {
  $inst setDoNotTouch 1
}
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "frozen clock cells: [dict size $frozen_cells] on [llength $clock_nets] nets"

# Cells that the ECO does not add, resize or move are locked around each
# legalization, so that only the new, resized and moved cells find sites.
set before [instance_signatures]
remove_fillers
global_route -start_incremental

# EGRESS PINS AT THE WEST END
# Egress moves to the free span ahead of ingress, in bit order, at the pitch
# that its pins have in the base layout.
source $::env(FLOW_DIR)/pins.tcl
set egress [ports_in_order [lindex $pin_groups end]]
set pin_x {}
foreach name $egress {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pin_x [lsort -real $pin_x]
set pitch [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / ([llength $pin_x] - 1)}]
set pin_west [expr {$core_margin + $pin_edge_margin}]
place_north_pins $egress $pin_west $pitch $pin_layers $die_height
puts [format "egress: %d pins from %.2f um at a pitch of %.4f um" [llength $egress] $pin_west $pitch]

# EGRESS DRIVERS
# Each egress output leaves its register through a run of single-load
# inverters and buffers that the base placed toward the east pins. The run
# goes back beside the register's fan-out point, and the port net gets
# evenly spaced repeaters from there to its new pin, as does each egress_ready
# net from its pin to its loads.
set moved_drivers 0
set repeaters 0
set repeater_master [[ord::get_db] findMaster $egress_repeater_cell]
set spacing [ord::microns_to_dbu $egress_repeater_spacing]
foreach name $egress {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [output_run $bterm] run origin
    foreach inst $run {
      $inst setLocation {*}$origin
      $inst setPlacementStatus PLACED
      incr moved_drivers
    }
  }
  set prefix eco_repeater_[regsub -all {[][]} $name _]
  incr repeaters [insert_repeaters [$bterm getNet] $repeater_master $spacing $egress_pin_setback $prefix]
}
global_connect
puts "egress drivers moved beside their registers: $moved_drivers, repeaters: $repeaters"

# EGRESS ROUTES
# The moved pins and drivers are legalized and their nets routed before the
# repair, which would otherwise time them on their old routes to the east.
set changed [changed_instances $before [instance_signatures]]
lock_unchanged $changed
detailed_placement
unlock_all
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_checks -path_delay max -through $egress_ports -group_path_count 10 -fields {cap slew} > $reports/moved_egress_setup.rpt
report_port_slack moved
global_route -start_incremental

# REPAIR
# Electrical repair runs on the egress nets alone, and timing repair on the
# paths through the ports alone: the base's own misses are the base's to
# close, and its wires stay where no limit of the revision asks for a change.
# Both restrictions hold only for the repair. Timing repair adds no buffers:
# on the port paths it added 22,223 and rerouted 21,593 nets (run of 16:03).
set egress_nets [eco_egress_nets $egress]
set held [hold_other_nets $egress_nets]
puts "electrical repair on [dict size $egress_nets] egress nets, [llength $held] other nets held"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
release_nets $held

set_false_path -from [all_registers] -to [all_registers]
repair_timing -setup -setup_margin $setup_margin -sequence $eco_setup_moves -skip_last_gasp -skip_remap -copy_registers off
unset_path_exceptions -from [all_registers] -to [all_registers]

# LEGALIZATION
set changed [changed_instances $before [instance_signatures]]
lock_unchanged $changed
detailed_placement
unlock_all
check_placement -verbose

set route_report $reports/eco_grt_congestion.rpt
file delete -force $route_report
global_route -end_incremental -allow_congestion -congestion_report_file $route_report -verbose

# TOUCHED NETS
# The detailed route re-routes the nets of every added, removed, resized or
# moved cell and of every moved pin; the list goes with the database.
set after [instance_signatures]
write_touched_nets $before $after $egress $::env(RUN_DIR)/eco_nets.txt

write_db $::env(RUN_DIR)/grt.odb
write_guides $::env(RUN_DIR)/grt.guide
write_def $::env(RUN_DIR)/grt.def

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -through $egress_ports -group_path_count 10 -fields {cap slew} > $reports/grt_egress_setup.rpt
report_checks -path_delay max -through $softbuf_ports -group_path_count 10 -fields {cap slew} > $reports/grt_softbuf_setup.rpt
report_checks -path_delay min -through $egress_ports -group_path_count 10 > $reports/grt_egress_hold.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_setup.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/grt_failing.rpt
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/grt_hold_failing.rpt
report_worst_slack -max > $reports/grt_slack.rpt
report_tns >> $reports/grt_slack.rpt
report_worst_slack -min >> $reports/grt_slack.rpt
report_port_slack grt
report_wire_length -global_route -summary > $reports/grt_wire.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
