source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/harq_top.tcl
read_db $::env(RUN_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
set block [ord::get_db_block]

# EGRESS PORTS, EAST END
set egress_ports [get_ports {egress_*}]
estimate_parasitics -global_routing
report_checks -path_delay max -through $egress_ports -group_path_count 5 -fields {cap slew} > $reports/egress_east_setup.rpt
report_checks -path_delay min -through $egress_ports -group_path_count 5 > $reports/egress_east_hold.rpt

# EGRESS PINS AT THE WEST END
# The ECO moves egress to the free span, in bit order, at the pitch that the
# pins have now. Its nets are routed from where their drivers stand in the
# base layout, which also carries them across the band; the result proves
# the band's height for that revision and is not kept.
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
puts [format "egress: %d pins from %.1f um at a pitch of %.4f um" [llength $egress] $pin_west $pitch]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $reports/grt_egress_west_congestion.rpt -verbose
write_guides $::env(RUN_DIR)/grt_egress_west.guide
report_wire_length -global_route -summary > $reports/grt_egress_west_wire.rpt
write_def $::env(RUN_DIR)/grt_egress_west.def

# EGRESS PORTS, WEST END
# Timed on the new routes with the base layout's drivers, before any repair
# that the ECO would add.
estimate_parasitics -global_routing
report_checks -path_delay max -through $egress_ports -group_path_count 5 -fields {cap slew} > $reports/egress_west_setup.rpt
report_checks -path_delay min -through $egress_ports -group_path_count 5 > $reports/egress_west_hold.rpt
