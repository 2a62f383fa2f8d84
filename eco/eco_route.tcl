source $::env(FLOW_DIR)/read_views.tcl
set extract_fault_args {}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
source $::env(FLOW_DIR)/harq_top.tcl
source $::env(FLOW_DIR)/harq_top_route.tcl
source $::env(ECO_DIR)/eco_settings.tcl
read_db $::env(RUN_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# WIRES OF THE TOUCHED NETS
# Every net of an added, resized or moved cell or of a moved pin loses its
# wires; the router then connects it again along its new guide and leaves
# the other nets as they are.
set list [open $::env(RUN_DIR)/eco_nets.txt]
set names [split [string trim [read $list]] "\n"]
close $list
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed: $destroyed of [llength $names] touched nets"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -droute_end_iter $eco_route_iterations -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -droute_end_iter $eco_route_iterations -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RUN_DIR)/route.odb
write_def $::env(RUN_DIR)/route.def
