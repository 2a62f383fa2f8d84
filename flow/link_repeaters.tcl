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
