proc spread_figures {values} {
  if {[llength $values] == 0} {
    error "clock spread: no arrivals to summarize"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# A block's clock tree latency from its Liberty view: the min and max
# clock_tree_path tables of its clock pin, against the input slew.
proc view_clock_latency {lib_file pin_name} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"?$pin_name\"?\\) *\{(.*?)\n    \}\n" $text -> pin_text]} {
    error "clock spread: no pin $pin_name in $lib_file"
  }
  set tables [dict create]
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) *\{\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $pin_text -> template values]} {
      error "clock spread: no ${kind}_clock_tree_path at $pin_name in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\) *\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      error "clock spread: no template $template in $lib_file"
    }
    dict set tables $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The view of a block master among the level's libraries of one corner
proc block_view {master libs} {
  foreach lib $libs {
    if {[string match "${master}_*.lib" [file tail $lib]]} {
      return $lib
    }
  }
  error "clock spread: no timing view of $master among the libraries"
}

# Earliest and latest register of a block at the slow corner: its clock
# pin's late arrival plus its view's min and max clock tree latency at the
# pin's slew. Views are read once.
proc view_register_window {pin} {
  global block_views
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {![info exists block_views] || ![dict exists $block_views $master]} {
    dict set block_views $master [view_clock_latency [block_view $master $::env(LIB_FILES)] [get_property $pin lib_pin_name]]
  }
  set tables [dict get $block_views $master]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  return [list [expr {$late + [table_value [dict get $tables min] $slew]}] \
    [expr {$late + [table_value [dict get $tables max] $slew]}]]
}

proc count_matching {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# CLOCK SPREAD REPORT
# Arrivals of the level's registers (late at SS, early at FF: with both
# corners loaded these are the timer's extremes), of those on port paths, and
# of the registers inside each block through its view; and the hold buffers
# in the layout and added since hold_before was counted.
proc report_clock_spread {file_name stage hold_before} {
  set block [ord::get_db_block]
  set registers {}
  set blocks {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $pin
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "clock spread: no register clock pins"
  }
  # Scan and reset ports reach nearly every register, and no port budget
  # counts them.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|scan_in|rst_n)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }

  set slow {}
  set fast {}
  set port_slow {}
  set port_fast {}
  foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "clock spread: no clock arrival at [get_full_name $pin]"
    }
    lappend slow $late
    lappend fast $early
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_slow $late
      lappend port_fast $early
    }
  }

  # The file is written only once every figure is in hand, so that a report
  # that stops half way leaves none.
  set lines {}
  lappend lines "Clock arrivals at $stage"
  lappend lines ""
  lappend lines [format "%-34s %6s %8s %8s %8s %8s %10s" Registers count mean min max spread "from mean"]
  foreach {label values} [list "level, SS late" $slow "level, FF early" $fast \
                            "on port paths, SS late" $port_slow "on port paths, FF early" $port_fast] {
    lappend lines [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $label {*}[spread_figures $values]]
  }

  # Blocks through their views
  lappend lines ""
  lappend lines [format "%-22s %8s %8s %10s %10s %10s %10s" Block "pin SS" "slew SS" "regs min" "regs max" "mid - mean" "pin FF"]
  set slow_mean [lindex [spread_figures $slow] 1]
  foreach pin $blocks {
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lassign [view_register_window $pin] low high
    lappend lines [format "%-22s %8.1f %8.1f %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $late $slew $low $high \
      [expr {($low + $high) / 2 - $slow_mean}] [get_property $pin arrival_min_rise]]
  }

  set hold_now [count_matching {^hold[0-9]+$}]
  lappend lines ""
  lappend lines "Hold buffers: $hold_now in the layout, [expr {$hold_now - $hold_before}] added at $stage"
  lappend lines "Clock buffers and inverters: [count_matching {^(clkbuf|clkinv|clock_)}]"
  set out [open $file_name w]
  puts $out [join $lines "\n"]
  close $out
}
