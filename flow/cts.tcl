source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
read_db $::env(RUN_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[llength $signal_wire_layers] > 0} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK STRUCTURE
# A level with a clock structure of its own (the top) builds it here, with
# the tree builder below its leaf nets, and trims it until its columns and
# macros line up.
if {[info exists top_clock_cell]} {
  source $::env(FLOW_DIR)/clock_spread.tcl
  source $::env(FLOW_DIR)/top_clock.tcl
  build_top_clock $clock_net
  estimate_parasitics -placement
  report_top_clock
  lassign [top_clock_aim] latest pin aim
  puts [format "clock structure: aim %.1f ps, set by %s" $aim $latest]
  for {set round 0} {$round < $top_clock_rounds} {incr round} {
    if {[trim_top_clock $aim] == 0} break
    estimate_parasitics -placement
  }
  if {[info exists read_copy_clock_delays]} {
    delay_read_copies
  }
  estimate_parasitics -placement
  report_top_clock
} else {
  # MACRO CLOCK PINS
  # The clock pins of the macros that the level's settings name (the SRAMs in
  # the slice, the slices at the top) leave the clock net before the tree is
  # built, so that the tree builder balances the registers alone, and join the
  # register tree after it at a chosen offset from the flops that feed them.
  set sram_pins {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [dict exists $macro_clock_offsets [$master getName]]} {
      lappend sram_pins $iterm
    }
  }
  foreach iterm $sram_pins {
    $iterm disconnect
  }

  # CLOCK TREE
  clock_tree_synthesis -max_skew $clock_max_skew

  source $::env(FLOW_DIR)/macro_clock.tcl
  register_tree $clock_net
  estimate_parasitics -placement
  set tree_arrivals [tree_arrivals]

  # Each macro clock pin hangs behind a buffer of its own, so that the macro's
  # load stays off the tree, on the tree net within macro_clock_reach of it
  # whose arrival lies nearest the macro's offset from the mean arrival of the
  # flops that feed it, less the buffer's delay and the wire's delay to the
  # net (macro_clock_wire_delay, ps per um).
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    set target [expr {[feeding_mean $name] + [dict get $macro_clock_offsets [[[$iterm getInst] getMaster] getName]]}]
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set best ""
    set best_gap 1e9
    dict for {net entry} $tree_arrivals {
      lassign $entry arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance > $macro_clock_reach} continue
      set gap [expr {abs($arrival + $macro_clock_buffer_delay + $macro_clock_wire_delay * $distance - $target)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    $iterm connect [lindex [dict get $tree_nets $best] 0]
    if {$macro_clock_repeaters} {
      lassign [dict get $tree_arrivals $best] arrival x y
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$iterm getName "/"]] \
      -location [list $x $y] -buffer_name macro_clock_delay
  }

  # Where the macros lie far from the tree (the slices at the top), each
  # buffer stands at its tree net's driver, and the long wire from it to the
  # macro gets repeaters. Placed at the slice's pin, the buffer left the long
  # wire on the tree net, which took 390 ps at global route (run of 20:30).
  if {$macro_clock_repeaters} {
    estimate_parasitics -placement
    repair_clock_nets
  }

  # Then, round by round, each pin moves towards its target. Where pins on the
  # root still come late, the register tree waits for them.
  set macro_pins [macro_clock_pins]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    lassign [trim_macro_clocks macro_pins] changed late_on_root
    if {[info exists macro_clock_delay_cell] && $late_on_root > $macro_clock_tolerance} {
      set added [delay_register_tree macro_pins $late_on_root $clock_net]
      puts [format "register tree: %d delay buffers for macros %.1f ps late on the root" $added $late_on_root]
      estimate_parasitics -placement
      register_tree $clock_net
      set macro_pins [macro_clock_pins]
      incr changed
    }
    if {$changed == 0} break
  }
  estimate_parasitics -placement
  report_macro_clocks $macro_pins
}

# REPAIR
# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
estimate_parasitics -placement
set reports $::env(RUN_DIR)/reports
file mkdir $reports
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/cts_hold_before.rpt
if {[info exists top_clock_cell]} {
  set hold_before [count_matching {^hold[0-9]+$}]
}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency > $reports/cts_clock.rpt
report_clock_skew >> $reports/cts_clock.rpt
report_clock_skew -hold >> $reports/cts_clock.rpt
report_cts >> $reports/cts_clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/cts_failing.rpt
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/cts_hold_failing.rpt
report_worst_slack -max > $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_design_area > $reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
if {[info exists top_clock_cell]} {
  report_clock_spread $reports/cts_clock_spread.rpt "the clock tree" $hold_before
}
check_setup -unconstrained_endpoints -verbose > $reports/cts_unconstrained.rpt

write_db $::env(RUN_DIR)/cts.odb
write_def $::env(RUN_DIR)/cts.def
write_verilog $::env(RUN_DIR)/cts.v
