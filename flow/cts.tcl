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

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

# Nets of the register tree below its root that carry the clock upright and
# ungated, each with a pin that it drives: buffers pass the clock on,
# inverters turn it over.
# Each net keeps the upright net above it, its parent.
set tree_nets [dict create]
set tree_parents [dict create]
set queue [list $clock_net 0 ""]
while {[llength $queue] > 0} {
  set queue [lassign $queue net inverted parent]
  if {!$inverted && $net ne $clock_net} {
    dict set tree_parents [$net getName] $parent
    set parent [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {!$inverted && $net ne $clock_net && ![dict exists $tree_nets [$net getName]]} {
      dict set tree_nets [$net getName] [list $net [$iterm getName "/"]]
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set kind [expr {[regexp {^(CK)?INV} $cell] ? 1 : [regexp {^(CK)?BUF|^HB} $cell] ? 0 : -1}]
    if {$kind < 0} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet] [expr {$inverted ^ $kind}] $parent
      }
    }
  }
}
estimate_parasitics -placement
set tree_arrivals [dict create]
dict for {name entry} $tree_nets {
  lassign $entry net pin
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  dict set tree_arrivals $name [list [clock_arrival [get_pins $pin]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Each macro clock pin hangs behind a buffer of its own, so that the macro's
# load stays off the tree, on the tree net within macro_clock_reach of it
# whose arrival lies nearest the macro's offset from the mean arrival of the
# flops that feed it, less the buffer's delay and the wire's delay to the
# net (macro_clock_wire_delay, ps per um).
set sram_targets {}
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend arrivals [clock_arrival $start]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean + [dict get $macro_clock_offsets [[[$iterm getInst] getMaster] getName]]}]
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
  set buffer [[$iterm getNet] getFirstDriverInst]
  dict set sram_targets [$iterm getName "/"] [list $mean $target $buffer]
}

# Where the macros lie far from the tree (the slices at the top), each
# buffer stands at its tree net's driver, and the long wire from it to the
# macro gets repeaters. Placed at the slice's pin, the buffer left the long
# wire on the tree net, which took 390 ps at global route (run of 20:30).
if {$macro_clock_repeaters} {
  estimate_parasitics -placement
  repair_clock_nets
}

# Then, round by round, a pin more than 10 ps late moves its buffer up to the
# parent net, and one more than 10 ps early gets one more buffer. A buffer
# behind repeaters stays where it hangs.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {pin entry} $sram_targets {
    lassign $entry mean target buffer
    set arrival [clock_arrival [get_pins $pin]]
    set input [$buffer findITerm A]
    set parent ""
    if {[dict exists $tree_parents [[$input getNet] getName]]} {
      set parent [dict get $tree_parents [[$input getNet] getName]]
    }
    if {$arrival > $target + 10 && $parent ne ""} {
      $input disconnect
      $input connect [lindex [dict get $tree_nets $parent] 0]
      incr changed
    } elseif {$arrival < $target - 10} {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_delay
      incr changed
    }
  }
  if {$changed == 0} break
}
estimate_parasitics -placement
dict for {pin times} $sram_targets {
  lassign $times mean target buffer
  puts [format "macro clock: %-48s %+.1f ps from its flops' mean arrival of %.1f, on %s" $pin \
    [expr {[clock_arrival [get_pins $pin]] - $mean}] $mean [[[$buffer findITerm A] getNet] getName]]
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
check_setup -unconstrained_endpoints -verbose > $reports/cts_unconstrained.rpt

write_db $::env(RUN_DIR)/cts.odb
write_def $::env(RUN_DIR)/cts.def
write_verilog $::env(RUN_DIR)/cts.v
