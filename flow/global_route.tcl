source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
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

# REPAIR ON THE ROUTES
# Only the nets that repair and legalization touch are routed again. A full
# second route, as before, gave every net a new path: the top's setup went
# from -370.1 ps after the first route to -404.8 ps after its repair (run of
# 20:45).
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion.rpt -verbose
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

write_db $::env(RUN_DIR)/grt.odb
write_def $::env(RUN_DIR)/grt.def
