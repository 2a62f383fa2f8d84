source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl
}
read_db $::env(RUN_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# The route is written even with overflow, so that its map and figures can
# be read.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_slack_first.rpt
report_tns >> $reports/grt_slack_first.rpt
report_worst_slack -min >> $reports/grt_slack_first.rpt

# CLOCKS ON THE ROUTES
# On the routes the register trees come out later than on the placement's
# estimate, by up to 80 ps in the slice, while the macros' own short
# branches barely move. The top's clock structure is trimmed to its aim
# again, and the other levels' macro clock pins to their targets; only the
# nets that this touches are routed again.
if {[info exists top_clock_cell]} {
  source $::env(FLOW_DIR)/top_clock.tcl
  source $::env(FLOW_DIR)/clock_spread.tcl
  report_top_clock
  lassign [top_clock_aim] latest pin aim
  puts [format "clock structure: aim %.1f ps, set by %s" $aim $latest]
  for {set round 0} {$round < $top_clock_rounds} {incr round} {
    global_route -start_incremental
    set added [trim_top_clock $aim]
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion.rpt
    estimate_parasitics -global_routing
    if {$added == 0} break
  }
  report_top_clock
  set hold_before [count_matching {^hold[0-9]+$}]
} else {
  source $::env(FLOW_DIR)/macro_clock.tcl
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  register_tree $clock_net
  set macro_pins [macro_clock_pins]
  for {set round 0} {$round < 8} {incr round} {
    global_route -start_incremental
    lassign [trim_macro_clocks macro_pins] changed late_on_root
    if {[info exists macro_clock_delay_cell] && $late_on_root > $macro_clock_tolerance} {
      set added [delay_register_tree macro_pins $late_on_root $clock_net]
      puts [format "register tree: %d delay buffers for macros %.1f ps late on the root" $added $late_on_root]
      incr changed
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion.rpt
    estimate_parasitics -global_routing
    if {$changed == 0} break
    register_tree $clock_net
    set macro_pins [macro_clock_pins]
  }
  report_macro_clocks $macro_pins
}
report_worst_slack -max >> $reports/grt_slack_first.rpt
report_tns >> $reports/grt_slack_first.rpt
report_worst_slack -min >> $reports/grt_slack_first.rpt

# REPAIR ON THE ROUTES
# Only the nets that repair and legalization touch are routed again. A full
# second route, as before, gave every net a new path: the top's setup went
# from -370.1 ps after the first route to -404.8 ps after its repair (run of
# 20:45).
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
file delete -force $reports/grt_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# A repair buffer in the band right above one in a channel can leave a net
# that steps sideways over a slice, where no horizontal track is free, and
# the incremental route keeps it (3 gcell edges at the top, run of 01:40).
# Detailed routing needs none, so all nets are then routed again.
proc route_again_if_congested {report_file full_file allowed} {
  if {![file exists $report_file]} {
    return
  }
  set report [open $report_file]
  set congested [regexp -all {violation type} [read $report]]
  close $report
  puts "incremental route: $congested congested gcell edges, $allowed allowed"
  if {$congested > $allowed} {
    puts "overflow after the repair's incremental route: every net is routed again"
    global_route -allow_congestion -congestion_report_file $full_file -verbose
  }
}
route_again_if_congested $reports/grt_congestion_repair.rpt $reports/grt_congestion_full.rpt 0

# LINK REPEATERS
# A level that sets link_repeater_cell gets evenly spaced repeaters on its
# long links in place of the repair's buffer runs, then one more repair. The
# repeaters start from a route without overflow: on a route that still
# overflowed, they left 44,673 tracks of overflow (run of 08:55). Routing
# every net again after them took setup from -177 to -187 ps, and the repair
# then went to -324 ps instead of -95 ps (run of 09:20).
if {[info exists link_repeater_cell]} {
  source $::env(FLOW_DIR)/link_repeaters.tcl
  estimate_parasitics -global_routing
  global_route -start_incremental
  insert_link_repeaters
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max >> $reports/grt_slack_first.rpt
  report_tns >> $reports/grt_slack_first.rpt
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  file delete -force $reports/grt_congestion_links.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_links.rpt -verbose
  # A full route here gave every net a new path after the repair had sized
  # for the old ones (-95 ps became -382 ps, run of 09:10), so a few edges
  # of overflow that detailed routing accepts stay.
  set allowed [expr {[info exists route_overflow_allowed] ? $route_overflow_allowed : 0}]
  route_again_if_congested $reports/grt_congestion_links.rpt $reports/grt_congestion_links_full.rpt $allowed
}
check_placement -verbose
write_guides $::env(RUN_DIR)/grt.guide

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/grt_hold.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/grt_failing.rpt
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/grt_hold_failing.rpt
report_worst_slack -max > $reports/grt_slack.rpt
report_tns >> $reports/grt_slack.rpt
report_worst_slack -min >> $reports/grt_slack.rpt
report_wire_length -global_route -summary > $reports/grt_wire.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
if {[info exists top_clock_cell]} {
  report_clock_spread $reports/grt_clock_spread.rpt "the global route" $hold_before
}

write_db $::env(RUN_DIR)/grt.odb
write_def $::env(RUN_DIR)/grt.def
