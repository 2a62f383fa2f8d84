lassign $argv rtl_file sdc_file mode
set expected_softbuf 385.0
set expected_egress 335.0

# PORTS OF THE RTL
set ports [dict create]
set handle [open $rtl_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*(\w+)\s*,?\s*$} $line -> direction range name]} {
    dict set ports $name $direction
  }
}
close $handle
if {[dict size $ports] == 0} {
  puts "ECO-BUDGET FAIL no ports read from $rtl_file"
  exit 1
}

# CONSTRAINTS, READ WITHOUT A DESIGN
# Only the port delays are kept. The mean clock arrival needs a design, so
# the procedure that finds it is left out and its reference stands for the clock.
set delays [dict create]

proc match_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [dict keys $::ports] {
      if {[string match $pattern $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

proc get_ports {args} {
  return [match_ports [lindex $args end]]
}

proc all_inputs {} {
  return [dict keys [dict filter $::ports value input]]
}

proc all_outputs {} {
  return [dict keys [dict filter $::ports value output]]
}

proc record_delay {kind arguments} {
  set bound max
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock - -reference_pin { incr index }
      -max { set bound max }
      -min { set bound min }
      default { lappend values $word }
    }
  }
  lassign $values value names
  if {$bound eq "max"} {
    foreach name $names {
      dict set ::delays $kind $name $value
    }
  }
}

proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
proc at_mean_arrival {clock} { return [list -clock $clock] }
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                 set_false_path set_max_delay} {
  proc $command {args} {}
}
proc get_clocks {args} { return $args }
proc get_pins {args} { return $args }

rename source project_source
proc source {file} {
  if {[file tail $file] eq "sdc.tcl"} {
    return
  }
  uplevel 1 [list project_source $file]
}

set SIGNOFF_MODE $mode
source $sdc_file

# BUDGETS
set failures 0
set checked 0
dict for {name direction} $ports {
  if {[regexp {^(sbr|sbw)_} $name]} {
    set expected $expected_softbuf
  } elseif {[regexp {^egress_} $name] && $direction eq "output"} {
    set expected $expected_egress
  } else {
    continue
  }
  incr checked
  if {![dict exists $delays $direction $name]} {
    puts "ECO-BUDGET FAIL $name ($direction) has no maximum delay"
    incr failures
  } elseif {[dict get $delays $direction $name] != $expected} {
    puts "ECO-BUDGET FAIL $name ($direction) [dict get $delays $direction $name] ps, not $expected"
    incr failures
  }
}
if {$failures > 0 || $checked == 0} {
  puts "ECO-BUDGET FAIL $failures of $checked ports and buses in mode '$mode'"
  exit 1
}
puts "ECO-BUDGET PASS $checked ports and buses in mode '$mode': soft-buffer $expected_softbuf ps, egress outputs $expected_egress ps"
