source $::env(FLOW_DIR)/read_views.tcl
set extract_fault_args {}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)_route.tcl
}
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_fixes.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)_fixes.tcl
}
read_db $::env(RUN_DIR)/route.odb

# The port delays count from the registers' mean clock arrival, which the
# constraints find when they are read, so the parasitics come first.
read_spef $::env(RUN_DIR)/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set reports $::env(RUN_DIR)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# A level may set the final fixes' own timing where sign-off reads its
# layout slower than the flow's extraction does: its fixes_timing, if it
# has one, runs once the constraints are read. The final reports do not
# take it.
if {[llength [info procs fixes_timing]] > 0} {
  fixes_timing
}
# A level may bound the router's iterations, so that a congested first route
# still ends with a layout and its count of violations.
set route_limit {}
if {[info exists fix_route_iterations]} {
  set route_limit [list -droute_end_iter $fix_route_iterations]
} elseif {[info exists route_iterations]} {
  set route_limit [list -droute_end_iter $route_iterations]
}

proc extract {name} {
  extract_parasitics {*}$::extract_fault_args -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RUN_DIR)/$name.spef
  read_spef $::env(RUN_DIR)/$name.spef
}

# INPUT BUFFERS
# Sign-off wants a buffer between each input port and its logic. Each input
# whose net reaches a cell other than a buffer or inverter gets one, amid its
# loads, so that the port's driver still drives the long wire from the pin.
# On pf_data the buffer's delay also counts toward hold.
set port_buffer BUFx2_ASAP7_75t_L
define_process_corner -ext_model_index 0 X
global_route -start_incremental

# A level may change its netlist on the route first: its fixes_netlist, if
# it has one, runs inside the input buffers' incremental route.
if {[llength [info procs fixes_netlist]] > 0} {
  fixes_netlist
}
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  set logic 0
  set xs {}
  set ys {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set logic 1
    }
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$logic} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name input_buffer -net_name input_buffer
  incr port_buffers
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_limit -output_drc $reports/fixes_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
puts "input buffers: $port_buffers"

# Extraction drops the router's patches, so the layout is written before
# each extraction.
write_db $::env(RUN_DIR)/fixes.odb
extract fixes_0

# REPAIR ON THE ROUTE
# The router's wires are slower than the global route's estimates on long
# nets that it takes on thin layers or round detours: on the top's final
# layout of 01:38, 251 pins at SS broke the 320 ps slew limit, most of them
# gate inputs 150 um from repair's load_slew buffers, and the parser's gate
# enable lost 52 ps from the global route (+9.7 ps) to the final layout
# (-42.5 ps), 116 ps of it on one 228 um wire. A level that sets
# route_repair_rounds gets that many rounds of setup, slew and capacitance
# repair on the extracted parasitics before the hold rounds, each routed and
# extracted again. The tool's own command is in the repair hook.
if {[info exists route_repair_rounds] && $route_repair_rounds > 0} {
  if {![info exists route_repair_margin]} {
    set route_repair_margin 0
  }
  # Cells and nets that the level kept from repair until now, such as the
  # bus repeaters' chains (flow/place.tcl), are freed where their names
  # match route_repair_free, so that the repair can mend the stages whose
  # wires the router made slow.
  if {[info exists route_repair_free]} {
    set freed 0
    foreach pattern $route_repair_free {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [string match $pattern [$inst getName]]} {
          $inst setDoNotTouch 0
          incr freed
        }
      }
      foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [string match $pattern [$net getName]]} {
          $net setDoNotTouch 0
          incr freed
        }
      }
    }
    puts "repair on the route: $freed cells and nets freed"
  }
  repair_on_route $route_repair_rounds $route_repair_margin [concat $route_limit \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]]
  puts [format "repair on the route: setup WNS %.2f ps at SS, hold WNS %.2f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
  write_db $::env(RUN_DIR)/fixes.odb
  extract fixes_repair
}

# HOLD BY PIN
# Hold repair over whole nets stops short on the inputs that reach the staging
# SRAMs straight from pf_data and pf_valid: at SS these paths have little
# setup slack left, and a buffer costs about twice its FF delay there. Each
# round therefore puts one buffer in front of a single input pin of each path
# that misses hold at FF, then routes and extracts again. The pin is the one
# nearest the endpoint that can give up hold_buffer_cost of setup slack at SS
# and from which the path runs on to its endpoint alone, so that no other
# endpoint takes the delay, and no two buffers of a round meet on one path.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_cost 45         ;# ps; a BUFx2 into an SRAM pin took up to 41 at SS
if {![info exists hold_rounds]} {
  set hold_rounds 4
}

# Sign-off read hold on the bank SRAM inputs 3.3 ps worse at FF than this
# extraction (slice of 00:30), so ends within hold_fix_margin of a miss count
# as misses, at both corners.
if {![info exists hold_fix_margin]} {
  set hold_fix_margin 5
}

# A level may give some input pins a wider margin of their own, as
# {pattern margin} pairs, where sign-off reads their hold worse than the
# flow by more than hold_fix_margin.
if {![info exists hold_fix_pin_margins]} {
  set hold_fix_pin_margins {}
}

for {set round 1} {$round <= $hold_rounds} {incr round} {
  set paths {}
  foreach corner {fast slow} {
    lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max $hold_fix_margin \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach {pattern margin} [concat {*}$hold_fix_pin_margins] {
      set pins [get_pins -quiet $pattern -filter "direction == input"]
      if {[llength $pins] == 0} {
        error "hold margins: no input pin matches $pattern"
      }
      lappend paths {*}[find_timing_paths -path_delay min -corner $corner -to $pins -slack_max $margin \
        -group_path_count 10000 -endpoint_path_count 1]
    }
  }
  puts [format "hold round %d: %d ends within %.0f ps of a hold miss, worst %.2f ps at FF, setup WNS %.2f ps at SS" \
    $round [llength $paths] $hold_fix_margin [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
  if {[llength $paths] == 0} break

  set chosen [dict create]
  foreach path $paths {
    foreach point [lreverse [get_property $path points]] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} break
      if {[$iterm isOutputSignal]} {
        if {[llength [[$iterm getNet] getITerms]] > 2} break
        continue
      }
      if {[get_property [get_property $point pin] slack_max] >= $hold_buffer_cost} {
        dict set chosen [$iterm getName /] $iterm
        break
      }
    }
  }
  if {[dict size $chosen] == 0} break

  global_route -start_incremental
  # A net that the flow keeps from repair (the bus repeaters' chains) takes
  # the hold buffer in front of its load all the same.
  dict for {name iterm} $chosen {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_fix -net_name hold_fix
    $net setDoNotTouch $kept
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_limit -output_drc $reports/fixes_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  puts [format "hold round %d: %d buffers" $round [dict size $chosen]]
  write_db $::env(RUN_DIR)/fixes.odb
  extract fixes_$round
}

# SETUP BACK
# Where the new wires left an end short of setup at SS, the LVT cells of its
# path become their SLVT twins, which have the same footprint and pins, so
# the wires stay as they are. The SLVT share grows by a few cells. A level
# that misses by far turns it off (setup_back 0): there it only adds leakage.
# A level may take ends within setup_back_margin of a miss too, and keep
# the cells whose outputs have less than setup_back_hold of hold slack.
# Its own timing is set again first, so that the nets that the repair and
# the hold rounds made get it too.
set swapped 0
if {[info exists setup_back] && !$setup_back} {
  puts "setup back: off for this level"
} else {
if {![info exists setup_back_margin]} {
  set setup_back_margin 0
}
if {[llength [info procs fixes_timing]] > 0} {
  fixes_timing
}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_back_margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[info exists setup_back_hold] && [get_property [get_property $point pin] slack_min] < $setup_back_hold} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] > 0} {
      replace_cell [$inst getName] [get_lib_cells */${base}_ASAP7_75t_SL]
      incr swapped
    }
  }
}
}
puts [format "setup back: %d cells to SLVT, setup WNS %.2f ps at SS, hold WNS %.2f ps at FF" $swapped \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
if {$swapped > 0} {
  detailed_route {*}$route_limit -output_drc $reports/fixes_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  write_db $::env(RUN_DIR)/fixes.odb
}
check_placement -verbose

# REPORTS
report_checks -path_delay min -group_path_count 20000 -slack_max 0 -format summary > $reports/fixes_hold_failing.rpt
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format summary > $reports/fixes_failing.rpt
report_worst_slack -max > $reports/fixes_slack.rpt
report_tns >> $reports/fixes_slack.rpt
report_worst_slack -min >> $reports/fixes_slack.rpt
report_tns -min >> $reports/fixes_slack.rpt
