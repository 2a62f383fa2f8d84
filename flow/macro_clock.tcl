# Macro clock pins hang on the register tree behind buffers of their own, at
# an offset from the flops that feed each macro (macro_clock_offsets). The
# clock tree stage hangs them and the global route stage trims them again on
# the routes, where the register tree came out up to 80 ps later than on the
# placement's estimate while the macros' short branches barely moved.

# A pin is trimmed when it lies more than the tolerance (ps) off its target.
# Unless the level's settings say otherwise, the macros hang below the root.
if {![info exists macro_clock_tolerance]} {
  set macro_clock_tolerance 10
}
if {![info exists macro_clock_on_root]} {
  set macro_clock_on_root 0
}

# Buffers that only delay a pin drive one pin each. BUFx12f there, up to eight
# at a bank, raised the slice's VSS drop from 0.65% to 1.10% (sign-off run of
# 00:30), so they are smaller.
if {![info exists macro_clock_trim_buffer]} {
  set macro_clock_trim_buffer BUFx4f_ASAP7_75t_L
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  error "no clock arrival at [get_full_name $pin]"
}

# The macros' own buffers, and the repeaters that repair_clock_nets puts on
# their long wires
proc is_macro_clock_buffer {inst} {
  regexp {^(macro_clock_delay|wire)[0-9]} [$inst getName]
}

# Nets of the register tree that carry the clock upright and ungated, each
# with a pin that it drives, and the upright net above each. The macros'
# own buffers and repeaters are no part of it. With macro_clock_on_root, the
# clock port's net counts too.
proc register_tree {clock_net} {
  global tree_nets tree_parents macro_clock_on_root
  set tree_nets [dict create]
  set tree_parents [dict create]
  set queue [list $clock_net 0 ""]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted parent]
    set counted [expr {!$inverted && ($net ne $clock_net || $macro_clock_on_root)}]
    if {$counted} {
      dict set tree_parents [$net getName] $parent
      set parent [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {$counted && ![dict exists $tree_nets [$net getName]]} {
        dict set tree_nets [$net getName] [list $net [$iterm getName "/"]]
      }
      set inst [$iterm getInst]
      if {[is_macro_clock_buffer $inst]} continue
      set cell [[$inst getMaster] getName]
      set kind [expr {[regexp {^(CK)?INV} $cell] ? 1 : [regexp {^(CK)?BUF|^HB} $cell] ? 0 : -1}]
      if {$kind < 0} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {$inverted ^ $kind}] $parent
        }
      }
    }
  }
}

# Arrival and place of the driver of each tree net
proc tree_arrivals {} {
  global tree_nets
  set arrivals [dict create]
  dict for {name entry} $tree_nets {
    lassign $entry net pin
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set arrivals $name [list [clock_arrival [get_pins $pin]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $arrivals
}

# Mean clock arrival of the flops that feed a macro, from up to 64 of them
proc feeding_mean {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set starts {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend starts $start
    }
  }
  if {[llength $starts] == 0} {
    error "no flop feeds $inst_name"
  }
  set step [expr {max(1, [llength $starts] / 64)}]
  set arrivals {}
  for {set index 0} {$index < [llength $starts]} {incr index $step} {
    lappend arrivals [clock_arrival [lindex $starts $index]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The buffer of a macro clock pin that hangs on the tree: up the chain of the
# macro's own buffers and repeaters from the pin
proc hanging_buffer {iterm} {
  global tree_nets
  set net [$iterm getNet]
  set buffer ""
  while {![dict exists $tree_nets [$net getName]]} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      error "[$iterm getName /] hangs on no tree net"
    }
    set buffer $driver
    set net [[$buffer findITerm A] getNet]
  }
  return $buffer
}

# Macro clock pins on their tree, each with its flops' mean arrival, its target
# and its hanging buffer
proc macro_clock_pins {} {
  global macro_clock_offsets
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_offsets $master]} continue
    set mean [feeding_mean [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![is_macro_clock_buffer $driver]} continue
      dict set pins [$iterm getName /] [list $mean [expr {$mean + [dict get $macro_clock_offsets $master]}] \
        [hanging_buffer $iterm]]
    }
  }
  return $pins
}

# One round: a pin more than macro_clock_tolerance late moves its hanging
# buffer up to the parent net, and one more than that early gets one more
# delay buffer at the pin. Returns the count of changes and the largest lateness of
# pins that hang on the root already.
proc trim_macro_clocks {pins_name} {
  upvar $pins_name pins
  global tree_nets tree_parents macro_clock_trim_buffer macro_clock_tolerance
  set changed 0
  set late_on_root 0
  dict for {pin entry} $pins {
    lassign $entry mean target buffer
    set arrival [clock_arrival [get_pins $pin]]
    set input [$buffer findITerm A]
    set parent [dict get $tree_parents [[$input getNet] getName]]
    if {$arrival > $target + $macro_clock_tolerance} {
      if {$parent ne ""} {
        $input disconnect
        $input connect [lindex [dict get $tree_nets $parent] 0]
        incr changed
      } else {
        set late_on_root [expr {max($late_on_root, $arrival - $target)}]
      }
    } elseif {$arrival < $target - $macro_clock_tolerance} {
      lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $macro_clock_trim_buffer -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_delay \
        -net_name macro_clock_delay
      incr changed
    }
  }
  return [list $changed $late_on_root]
}

# Where macros on the root still come late, the register tree waits for them:
# delay buffers between the clock port and the tree's first buffer, by the
# largest lateness, and every target moves with the registers.
proc delay_register_tree {pins_name lateness clock_net} {
  upvar $pins_name pins
  global macro_clock_delay_cell macro_clock_delay_step
  set count [expr {int(ceil($lateness / $macro_clock_delay_step))}]
  set root_pin ""
  foreach iterm [$clock_net getITerms] {
    if {![is_macro_clock_buffer [$iterm getInst]]} {
      set root_pin $iterm
    }
  }
  lassign [$root_pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $macro_clock_delay_cell -load_pins [get_pins [$root_pin getName /]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name register_tree_delay \
      -net_name register_tree_delay
  }
  return $count
}

proc report_macro_clocks {pins} {
  dict for {pin entry} $pins {
    lassign $entry mean target buffer
    puts [format "macro clock: %-48s %+.1f ps from its flops' mean arrival of %.1f (target %+.1f), on %s" $pin \
      [expr {[clock_arrival [get_pins $pin]] - $mean}] $mean [expr {$target - $mean}] \
      [[[$buffer findITerm A] getNet] getName]]
  }
}
