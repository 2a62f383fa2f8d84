source $::env(FLOW_DIR)/read_views.tcl
set extract_fault_args {}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl
}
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

# GLOBAL ROUTE
# The global route stage writes its route even with overflow. Detailed routing
# starts only from one without: the last congestion table of its log gives
# the tracks over capacity.
set overflow ""
set log [open $::env(RUN_DIR)/grt.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $log
set overflow_allowed 0
if {[info exists route_overflow_allowed]} {
  set overflow_allowed $route_overflow_allowed
}
if {$overflow eq "" || $overflow > $overflow_allowed} {
  error "the global route has overflow ($overflow), so detailed routing is not started"
}
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# SRAM PIN ACCESS
# The SRAM pins on M4 are 24 nm wide and end 24 nm from the SRAM's own M4
# supply stripes. A via from M5 onto such a pin sticks out over its edge toward
# a stripe and breaks spacing, which the router cannot mend (295 violations on
# the mirrored write-back SRAM). M5 is kept off the pin column of each macro
# with its pins on M4, so that the router enters them on M4 from the channel.
# The slices at the top have theirs on M5 and keep it.
set pin_column_margin 0.04
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $pin_column_margin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_box [$iterm getBBox]
          lappend xs [$pin_box xMin] [$pin_box xMax]
          lappend ys [$pin_box yMin] [$pin_box yMax]
        }
      }
    }
  }
  if {[llength $xs] == 0} continue
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [tcl::mathfunc::min {*}$ys] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [tcl::mathfunc::max {*}$ys]
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
# A level may bound the router's iterations, so that a congested first route
# still ends with a layout and its count of violations.
set route_limit {}
if {[info exists route_iterations]} {
  set route_limit [list -droute_end_iter $route_iterations]
}
detailed_route {*}$route_limit -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# The platform's LEF states no antenna rules, so the check finds nothing on
# ASAP7. A violation found is repaired once and routed again.
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_limit -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Extraction drops the router's patches, so the layout is written before it.
write_db $::env(RUN_DIR)/route.odb
write_def $::env(RUN_DIR)/route.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_fault_args -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RUN_DIR)/route.spef
read_spef $::env(RUN_DIR)/route.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/route_hold.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/route_failing.rpt
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/route_hold_failing.rpt
report_worst_slack -max > $reports/route_slack.rpt
report_tns >> $reports/route_slack.rpt
report_worst_slack -min >> $reports/route_slack.rpt
report_wire_length -detailed_route -summary > $reports/route_wire.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
