# SETTINGS
set corner $::env(FLAT_CORNER)
set signoff_mode $::env(SIGNOFF_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set path_limit 10000
set failures {}
set start [clock milliseconds]
file mkdir $report_dir
sta::set_thread_count $::env(THREADS)

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT error $reason"
}

proc stamp {label} {
  puts [format "FLAT time %s %.0f s" $label [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT FAIL $::signoff_mode $::corner: [join $::failures {; }]"
  } else {
    puts "FLAT PASS $::signoff_mode $::corner"
  }
  exit
}

# Slack in ps, or empty where no path was found.
proc slack_of {value} {
  if {abs($value) > 1e20} { return "" }
  return [format %.2f $value]
}

# INPUTS
# A file that can't be read stops the check. The top may come without parasitics while it has no routed
# layout; the figures are then printed, but the check fails.
set stop 0
if {$signoff_mode ni {func shift}} {
  fail "mode '$signoff_mode' is neither func nor shift"
  set stop 1
}
foreach name {FLAT_SDC FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST} {
  if {![file readable $::env($name)]} {
    fail "$name '$::env($name)' can't be read"
    set stop 1
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty '$lib' can't be read"
    set stop 1
  }
}
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq ""} {
  fail "the top has no parasitics"
} elseif {![file readable $top_spef]} {
  fail "FLAT_TOP_SPEF '$top_spef' can't be read"
  set stop 1
}
if {$stop} {
  finish
}
puts "FLAT input corner=$corner mode=$signoff_mode"
puts "FLAT input slice_netlist=$::env(FLAT_SLICE_NETLIST) slice_spef=$::env(FLAT_SLICE_SPEF)"
puts "FLAT input top_netlist=$::env(FLAT_TOP_NETLIST) top_spef=$top_spef"

# LINK
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design harq_top
stamp link

# A slice instance without the slice's netlist would link as an empty box.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == harq_slice" *] {get_full_name $cell}]]
puts "FLAT slices [llength $slices]: $slices"
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, not 8"
  set stop 1
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    fail "$slice is not linked to the slice's netlist"
    set stop 1
  }
}
if {$stop} {
  finish
}

# PARASITICS
# The top is read first. A slice's file then adds each port's inner wire to the parasitics of the top's net
# through that port; read the other way round, the top's file would replace them.
set spef_warnings 0
proc read_parasitics {args} {
  set result [with_output_to_variable text [list read_spef {*}$args]]
  puts -nonewline $text
  incr ::spef_warnings [regexp -all -nocase -line {^\[?warning} $text]
  if {$result ne "1"} {
    fail "read_spef $args: $result"
  }
}
if {$top_spef ne ""} {
  read_parasitics $top_spef
}
foreach slice $slices {
  read_parasitics -path $slice $::env(FLAT_SLICE_SPEF)
}

# Drivers without a load (unused SRAM outputs and adder carries, unused input ports) have no wire to extract.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] > 1}]
  }
  set net [get_nets -quiet $name]
  if {[get_ports -quiet $name] ne "" && $net ne ""} {
    return [expr {[llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  return 1
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open $report_dir/unannotated.rpt w]
puts -nonewline $file $text
close $file
set counts {}
set drivers {}
foreach line [split [string trim $text] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[dict size $counts] && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  } else {
    fail "unparsed line '$line' in the parasitic annotation report"
  }
}
if {[dict size $counts] != 2 || [llength $drivers] != [tcl::mathop::+ {*}[dict values $counts]]} {
  fail "unparsed parasitic annotation report"
  finish
}
set loaded 0
foreach driver $drivers {
  if {[has_load $driver]} {
    incr loaded
  }
}
set unannotated [dict get $counts unannotated]
set partial [dict get $counts "partially unannotated"]
puts "FLAT annotation unannotated=$unannotated partial=$partial loaded=$loaded spef_warnings=$spef_warnings"
if {$loaded > $unannotated_limit} {
  fail "$loaded loaded drivers not fully annotated, limit $unannotated_limit"
}
stamp parasitics

# CONSTRAINTS
# The constraints place the port delays at the registers' mean clock arrival, which they measure when read,
# so they come after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's constraints have no SRAM derate, since the top holds no SRAM. The slice's derate them by 10%,
# because their views are typical only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so in shift every register
# behind a clock gate would go untimed. The case analysis moves from the scan_en port to the SE pins of the
# scan flops, which with the clock gates are the only loads of its buffer tree.
if {$signoff_mode eq "shift"} {
  set scan_enables [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "FLAT case scan_en moved to [llength $scan_enables] scan flop enables"
}

set registers [all_registers -clock_pins -edge_triggered]
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
  }
}
puts "FLAT clocks registers=[llength $registers] unclocked=$unclocked"
if {$unclocked} {
  fail "$unclocked registers get no rising clock edge"
}
stamp constraints

# REFERENCE REGISTER
# The port delays count from the register nearest the mean clock arrival. Read flat, that mean takes in the
# slices' registers, while the top's own timing sees only its own, so both means are printed.
# Registers that the clock doesn't reach are left out.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]
        && abs($late) < 1e20 && abs($early) < 1e20} {
      set sum [expr {$sum + ($late + $early) / 2}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  set registers [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  set own {}
  foreach register $registers {
    if {![regexp {^([^/]+)/} [get_full_name $register] -> instance] || $instance ni $slices} {
      lappend own $register
    }
  }
  lassign [mean_arrival $registers] mean count
  lassign [mean_arrival $own] top_mean top_count
  puts [format "FLAT reference clock=%s pin=%s mean_ps=%.1f top_mean_ps=%.1f registers=%d top_registers=%d" \
    $clock $pin $mean $top_mean $count $top_count]
}
stamp reference

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
  set worst [slack_of [worst_slack -$side]]
  set total [expr {[total_negative_slack -$side] / 1000.0}]
  set ends [sta::endpoint_violation_count $side]
  if {$worst eq ""} {
    fail "no $check path"
    continue
  }
  puts [format "FLAT %s %s %s wns_ps=%s tns_ns=%.3f ends=%d" $check $signoff_mode $corner $worst $total $ends]
  if {$worst < 0} {
    fail "$check slack $worst ps on $ends ends"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $report_dir/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count $path_limit -slack_max 0 -format end \
    > $report_dir/${check}_failing.rpt
}
stamp whole_design

# SLICES
# A path into a slice crosses it at a load inside the slice on the net of one of its input pins, and a path
# out of it at a load outside on the net of one of its output pins. The worst slack at those loads is the
# worst of the paths that cross; a search through the pins themselves took minutes for each slice. The clock
# tree's own pins are left out.
proc crossing_loads {slice direction} {
  set loads {}
  foreach pin [get_pins -filter "direction == $direction" $slice/*] {
    if {$direction eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} continue
    foreach load [get_pins -quiet -filter "direction == input && is_hierarchical == 0" -of_objects $net] {
      if {![sta::is_clock $load]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc worst_of {pins side} {
  set worst ""
  set failing 0
  set worst_pin ""
  foreach pin $pins {
    set slack [slack_of [get_property $pin slack_$side]]
    if {$slack eq ""} continue
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  return [list $worst $failing $worst_pin]
}

set endpoints {}
foreach pin [sta::endpoints] {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance]} {
    dict lappend endpoints $instance $pin
  }
}
stamp endpoints

foreach slice $slices {
  set pins(inside) [expr {[dict exists $endpoints $slice] ? [dict get $endpoints $slice] : {}}]
  set pins(into) [crossing_loads $slice input]
  set pins(out) [crossing_loads $slice output]
  foreach direction {inside into out} {
    foreach {check side} {setup max hold min} {
      lassign [worst_of $pins($direction) $side] worst failing worst_pin
      if {$worst eq ""} {
        fail "no $check path $direction $slice"
        continue
      }
      puts [format "FLAT slice %s %s %s %s %s wns_ps=%s pins=%d failing=%d worst=%s" \
        $check $signoff_mode $corner $slice $direction $worst [llength $pins($direction)] $failing \
        [get_full_name $worst_pin]]
      if {$worst < 0} {
        fail "$check slack $worst ps $direction $slice"
      }
      if {$direction ne "inside"} {
        set worst_pins($check,$slice,$direction) $worst_pin
      }
    }
  }
}
stamp slices

# The worst crossing paths, through the worst load of each slice and direction
foreach {check side} {setup max hold min} {
  set through {}
  foreach key [array names worst_pins $check,*] {
    lappend through $worst_pins($key)
  }
  report_checks -path_delay $side -through $through -group_path_count 16 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} > $report_dir/${check}_crossing.rpt
}
stamp crossing_paths

finish
