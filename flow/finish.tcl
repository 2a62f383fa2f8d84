source $::env(FLOW_DIR)/read_views.tcl
set extract_fault_args {}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
read_db $::env(RUN_DIR)/fill.odb

# FINAL LAYOUT
# The link fences have done their work by now, and OpenROAD's placement check
# stops on them in a core whose rows stop under the slices (an index past its
# row list), so the final layout carries none.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Extraction drops the router's patches, so the layout is written before it.
write_db $::env(RUN_DIR)/final.odb
write_def $::env(RUN_DIR)/final.def

# The netlist leaves out the fillers, which carry no function.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(RUN_DIR)/final.v

# PARASITICS
# The platform has one set of extraction rules, so the file of each corner
# holds the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_fault_args -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $::env(RUN_DIR)/final_$corner.spef
}
read_spef -corner slow $::env(RUN_DIR)/final_ss.spef
read_spef -corner fast $::env(RUN_DIR)/final_ff.spef

# The port delays count from the registers' mean clock arrival, which the
# constraints find when they are read, so they follow the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
file mkdir $reports

# TIMING
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/final_hold_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 20000 -slack_max 0 -format summary \
    > $reports/final_setup_failing_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20000 -slack_max 0 -format summary \
    > $reports/final_hold_failing_$corner.rpt
}
set slack [open $reports/final_slack.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $slack [format "%-4s %-3s worst %8.2f  total %10.2f" $corner $side \
      [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
  }
}
close $slack

# ELECTRICAL AND LAYOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
report_wire_length -detailed_route -summary > $reports/final_wire.rpt
check_antennas -report_file $reports/final_antennas.rpt
check_placement -verbose
check_setup -unconstrained_endpoints -verbose > $reports/final_unconstrained.rpt
