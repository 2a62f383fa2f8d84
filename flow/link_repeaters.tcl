# LINK REPEATERS
# After repair on the global routes, the top's long links carried runs of up
# to 30 small buffers, 20 to 40 ps each, where evenly spaced strong repeaters
# take a third of the time (run of 04:25: 62 of the 63 registers that missed
# would meet with the best wire). On each path that misses, every run of
# single-load buffers between two other cells, or a buffer that branches,
# whose ends lie over link_repeater_min_length apart, loses its buffers and
# gets one repeater every link_repeater_spacing um on the line between its
# ends, moved off the slices into the nearest rows, link_repeater_snap_offset
# um inside a tall band. link_repeater_layers, if
# set, gives the new nets a layer range.

proc repeater_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^BUF} [$master getName]]
}

# Row bands that take cells, as {y_min y_max}, from the rows themselves
proc repeater_row_bands {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set spans [lsort -integer -index 0 $spans]
  set bands {}
  foreach span $spans {
    lassign $span low high
    if {[llength $bands] > 0 && $low <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
    } else {
      lappend bands [list $low $high]
    }
  }
  return $bands
}

# The y itself if it lies inside a row band, else a y in the nearest band,
# offset from its edge: a repeater moved off a slice onto the band's first
# rows lands among the link strips, where the links already crowd.
proc repeater_row_y {y bands margin offset} {
  set best {}
  foreach band $bands {
    lassign $band low high
    if {$y >= $low + $margin && $y <= $high - $margin} {
      return $y
    }
    set depth [expr {($high - $low) > 4 * $offset ? $offset : $margin}]
    set inside [expr {$y < $low ? $low + $depth : $high - $depth}]
    if {$best eq {} || abs($inside - $y) < abs($best - $y)} {
      set best $inside
    }
  }
  return $best
}

# A buffer with a single load, which a run of repeaters may replace
proc repeater_in_chain {inst} {
  if {![repeater_is_buffer $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
    }
  }
  return 0
}

proc repeater_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc repeater_sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [repeater_pin_name $iterm]]]
}

proc repeater_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc insert_link_repeaters {} {
  global link_repeater_cell link_repeater_spacing link_repeater_min_length link_repeater_paths link_repeater_layers link_repeater_snap_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands [repeater_row_bands]
  set margin [expr {round(0.3 * $dbu)}]
  if {![info exists link_repeater_snap_offset]} {
    set link_repeater_snap_offset 0
  }
  set offset [expr {round($link_repeater_snap_offset * $dbu)}]
  set done [dict create]
  set links {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $link_repeater_paths \
                  -endpoint_path_count 1] {
    set start {}
    set buffers {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        set start {}
        continue
      }
      set inst [$iterm getInst]
      set chain [repeater_in_chain $inst]
      if {[$iterm isOutputSignal]} {
        if {!$chain} {
          set start $iterm
          set buffers {}
        }
        continue
      }
      if {$chain} {
        lappend buffers $inst
        continue
      }
      # An input of any other cell, or of a buffer that branches, ends the run
      if {$start ne {} && ![dict exists $done [repeater_pin_name $iterm]]} {
        lassign [repeater_xy $start] x0 y0
        lassign [repeater_xy $iterm] x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$length > $link_repeater_min_length} {
          dict set done [repeater_pin_name $iterm] 1
          lappend links [list $iterm $buffers $x0 $y0 $x1 $y1 $length]
        }
      }
      set start {}
      set buffers {}
    }
  }

  set removed 0
  set added 0
  set index 0
  foreach link $links {
    lassign $link sink buffers x0 y0 x1 y1 length
    set names [lmap inst $buffers {$inst getName}]
    if {[llength $names] > 0} {
      remove_buffers {*}$names
      incr removed [llength $names]
    }
    set count [expr {int(ceil($length / $link_repeater_spacing)) - 1}]
    set sink_iterm $sink
    for {set i $count} {$i >= 1} {incr i -1} {
      set fraction [expr {double($i) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [repeater_row_y [expr {$y0 + ($y1 - $y0) * $fraction}] $bands $margin $offset]
      insert_buffer -buffer_cell $link_repeater_cell -load_pins [repeater_sta_pin $sink_iterm] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name link_repeater_${index}_$i -net_name link_repeater_${index}_$i
      # The new repeater drives the sink; its input is the next sink.
      set repeater {}
      foreach iterm [[$sink_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      if {$repeater eq {} || [[$repeater getMaster] getName] ne $link_repeater_cell} {
        error "link repeaters: no repeater in front of [repeater_pin_name $sink_iterm]"
      }
      foreach iterm [$repeater getITerms] {
        if {[$iterm isInputSignal]} {
          set sink_iterm $iterm
        }
      }
      incr added
    }
    if {[info exists link_repeater_layers] && $link_repeater_layers ne {}} {
      set nets {}
      set iterm $sink
      while {1} {
        set net [$iterm getNet]
        lappend nets [$net getName]
        set driver {}
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq {} || ![string match link_repeater* [$driver getName]]} break
        foreach candidate [$driver getITerms] {
          if {[$candidate isInputSignal]} {
            set iterm $candidate
          }
        }
      }
      set_net_routing -layers $link_repeater_layers [get_nets [lmap name $nets {string map {[ \\[ ] \\]} $name}]]
    }
    incr index
  }
  puts [format "link repeaters: %d links over %.0f um, %d buffers taken out, %d repeaters of %s" \
    [llength $links] $link_repeater_min_length $removed $added $link_repeater_cell]
}

# BUS REPEATERS
# Placed before repair, on nets that cross the band from one driver to loads
# in several slice columns: the sbr_rdata pins, whose read data goes straight
# to the four column copies, and the registers that the level's settings
# name. Each net gets one chain of bus_repeater_cell for each column whose
# loads lie over one spacing from the driver: from the driver to
# a height between the two of bus_repeater_heights above the foot, spread
# evenly over the nets, along the band at that height, and down to the loads, one repeater every bus_repeater_spacing um, in band rows
# above the foot (bus_repeater_foot, the fenced link strip). The last
# repeater of a chain drives all of the column's loads.

# The y of the band's foot (the slices' top edge) and of the first row that
# the repeaters may take
proc bus_repeater_band {} {
  global bus_repeater_foot
  set block [ord::get_db_block]
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
  }
  return [list $band_bottom [expr {$band_bottom + round($bus_repeater_foot * [$block getDbUnitsPerMicron])}]]
}

# Points every spacing along the route from (x0, y0) to (x1, y1) that runs
# along the band at turn_y, leaving out those below free_y
proc bus_repeater_points {x0 y0 x1 y1 spacing free_y turn_y} {
  set first [expr {abs($turn_y - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$first + $run + abs($y1 - $turn_y)}]
  set count [expr {int(ceil($length / double($spacing))) - 1}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count + 1)}]
    if {$along <= $first} {
      set point [list $x0 [expr {$y0 + ($turn_y > $y0 ? 1 : -1) * $along}]]
    } elseif {$along <= $first + $run} {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $first)}] $turn_y]
    } else {
      set point [list $x1 [expr {$turn_y + ($y1 > $turn_y ? 1 : -1) * ($along - $first - $run)}]]
    }
    if {[lindex $point 1] >= $free_y} {
      lappend points $point
    }
  }
  return $points
}

# Inserts repeaters at the given points, listed from the driver's end, in
# front of the given loads, the last one driving them all. Returns the
# repeaters' names.
proc bus_repeater_chain {loads points} {
  global bus_repeater_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap iterm $loads {repeater_sta_pin $iterm}]
  set sink [lindex $loads 0]
  set names {}
  foreach point [lreverse $points] {
    lassign $point x y
    insert_buffer -buffer_cell $bus_repeater_cell -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bus_repeater -net_name bus_repeater
    set repeater {}
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq {} || [[$repeater getMaster] getName] ne $bus_repeater_cell} {
      error "bus repeaters: no repeater in front of [repeater_pin_name $sink]"
    }
    lappend names [$repeater getName]
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
    set pins [list [repeater_sta_pin $sink]]
  }
  return $names
}

# The net that a register drives across the band: its output's net, or,
# where one of that net's loads is an inverter whose own net spreads wider
# (a flop with QN only, whose QN also feeds its own enable mux), the
# inverter's.
proc bus_repeater_spread {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend xs [lindex [repeater_xy $iterm] 0]
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

proc bus_repeater_net {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out $iterm
    }
  }
  if {$out eq {}} {
    return {}
  }
  set best [list $out [$out getNet]]
  set spread [bus_repeater_spread [$out getNet]]
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {^(CK)?INV} [[$load getMaster] getName]]} continue
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [bus_repeater_spread [$pin getNet]] > $spread} {
        set best [list $pin [$pin getNet]]
        set spread [bus_repeater_spread [$pin getNet]]
      }
    }
  }
  return $best
}

proc insert_bus_repeaters {} {
  global bus_repeater_ports bus_repeater_registers bus_repeater_heights bus_repeater_spacing bus_repeater_slice_outputs
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [bus_repeater_band] band_bottom free_y
  set spacing [expr {round($bus_repeater_spacing * $dbu)}]
  lassign $bus_repeater_heights low_height high_height
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $band_bottom} {
      lappend columns [[$inst getBBox] xMin]
    }
  }
  set columns [lsort -integer $columns]
  if {[llength $columns] == 0} {
    error "bus repeaters: no slice under the band"
  }

  # Drivers: {x y net}
  set drivers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach pattern $bus_repeater_ports {
      if {[string match $pattern [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$bterm getNet]]
        break
      }
    }
  }
  set registers 0
  foreach inst [$block getInsts] {
    foreach pattern $bus_repeater_registers {
      if {[string match $pattern [$inst getName]]} {
        set found [bus_repeater_net $inst]
        if {$found ne {}} {
          lassign $found out net
          lassign [repeater_xy $out] x y
          lappend drivers [list $x $y $net]
          incr registers
        }
        break
      }
    }
  }

  # Outputs of the far row's slices (bus_repeater_slice_outputs, patterns of
  # pin names): each chain starts with a repeater in the channel between the
  # rows at the pin and one where the net enters the band, with the near
  # slice between them.
  set slice_outputs 0
  if {[info exists bus_repeater_slice_outputs]} {
    set north_bottom {}
    set south {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMax] == $band_bottom} {
        set north_bottom [$box yMin]
      } else {
        lappend south $inst
      }
    }
    foreach inst $south {
      set channel_y [expr {([[$inst getBBox] yMax] + $north_bottom) / 2}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set matched 0
        foreach pattern $bus_repeater_slice_outputs {
          if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set matched 1
          }
        }
        if {!$matched} continue
        lassign [repeater_xy $iterm] x y
        lappend drivers [list $x $free_y [$iterm getNet] [list [list $x $channel_y] [list $x $free_y]]]
        incr slice_outputs
      }
    }
  }

  set added 0
  set chains 0
  set names {}
  set index 0
  foreach driver $drivers {
    lassign $driver x0 y0 net lead
    set height [expr {$low_height + ($high_height - $low_height) * ($index % 16) / 15.0}]
    set turn_y [expr {$free_y + round($height * $dbu)}]
    incr index
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [repeater_xy $iterm] x y
      set column 0
      for {set west 0} {$west < [llength $columns]} {incr west} {
        if {$x >= [lindex $columns $west]} {
          set column $west
        }
      }
      dict lappend groups $column $iterm
    }
    dict for {column loads} $groups {
      set sum 0.0
      foreach iterm $loads {
        set sum [expr {$sum + [lindex [repeater_xy $iterm] 0]}]
      }
      set center [expr {$sum / [llength $loads]}]
      set nearest [lindex $loads 0]
      foreach iterm $loads {
        if {abs([lindex [repeater_xy $iterm] 0] - $center) < abs([lindex [repeater_xy $nearest] 0] - $center)} {
          set nearest $iterm
        }
      }
      lassign [repeater_xy $nearest] x1 y1
      set points [concat $lead [bus_repeater_points $x0 $y0 $x1 $y1 $spacing $free_y $turn_y]]
      if {[llength $points] > 0} {
        set chain [bus_repeater_chain $loads $points]
        incr added [llength $chain]
        set names [concat $names $chain]
        incr chains
      }
    }
  }
  puts [format "bus repeaters: %d in %d chains on %d nets (%d from registers, %d from far-row slices), one every %.0f um" \
    $added $chains [llength $drivers] $registers $slice_outputs $bus_repeater_spacing]
  return $names
}
