# One clock buffer at a place, driven by a net, with a new net at its output.
# The net takes the buffer's name with _out: a net and an instance of one
# name are one name twice in the written netlist, which a Verilog reader
# refuses (the sign-off netlist read of the final layout of 20:21 stopped at
# clock_leaf_0).
proc clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc nearest_index {values x} {
  set nearest 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $x) < abs([lindex $values $nearest] - $x)} {
      set nearest $index
    }
  }
  return $nearest
}

# COLUMNS
# A column is a north slice, next to the band, and the south slice below it,
# found from the placed blocks. Its tap lies over their clock pins.
proc top_clock_columns {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [pin_place [$inst findITerm clk]] x y
      lappend slices [list $inst $x $y]
    }
  }
  set columns {}
  foreach {first second} [lsort -real -index 1 $slices] {
    lassign [lsort -real -decreasing -index 2 [list $first $second]] north south
    lappend columns [list [lindex $north 0] [lindex $south 0] [lindex $north 1]]
  }
  return $columns
}

# BUILD
# A trunk from the clock pin down into the band, a spine east and west with
# one tap a column, the slices' clock pins on the taps, and a leaf tree for
# each column's share of the band, clock gates included.
proc build_top_clock {clock_net} {
  global top_clock_cell top_clock_node_cell top_clock_spine_y top_clock_foot_y top_clock_channel_y
  global top_clock_max_skew top_clock_tree_cells
  set block [ord::get_db_block]
  set columns [top_clock_columns]
  set tap_xs {}
  foreach column $columns {
    lappend tap_xs [lindex $column 2]
  }

  # Every sink but the slices goes to the leaf net of the nearest tap.
  set sinks [lrepeat [llength $columns] {}]
  set gated_nets {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lassign [pin_place $iterm] x y
      set index [nearest_index $tap_xs $x]
      lset sinks $index [concat [lindex $sinks $index] [list $iterm]]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
    $iterm disconnect
  }

  # Trunk and spine. The port drives the trunk wire down to the root at the
  # spine's centre. Each half of the spine reaches its node, halfway between
  # its two taps, through one repeater, and the node drives both taps, so
  # that every tap lies behind the same three cells and 321 um of wire.
  set centre_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]
  set root [clock_buffer clock_root $top_clock_node_cell $centre_x $top_clock_spine_y $clock_net]
  set half [expr {[llength $columns] / 2}]
  set taps {}
  foreach side {west east} side_xs [list [lrange $tap_xs 0 [expr {$half - 1}]] [lrange $tap_xs $half end]] {
    set node_x [expr {([lindex $side_xs 0] + [lindex $side_xs end]) / 2.0}]
    set net [clock_buffer clock_spine_$side $top_clock_cell [expr {($centre_x + $node_x) / 2.0}] $top_clock_spine_y $root]
    set node [clock_buffer clock_node_$side $top_clock_node_cell $node_x $top_clock_spine_y $net]
    foreach x $side_xs {
      lappend taps [clock_buffer clock_tap_[llength $taps] $top_clock_cell $x $top_clock_spine_y $node]
    }
  }

  # Each tap drives its column's leaf root and both slices. The south
  # slice's clock leaves the band at its foot and runs over the north slice
  # to a buffer in the channel between the rows.
  set leaf_nets {}
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] north south x
    set tap [lindex $taps $index]
    set leaf [clock_buffer clock_leaf_$index $top_clock_cell $x $top_clock_spine_y $tap]
    foreach iterm [lindex $sinks $index] {
      $iterm connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    set net [clock_buffer clock_slice_${index}_north $top_clock_cell $x $top_clock_foot_y $tap]
    [$north findITerm clk] connect $net
    set net [clock_buffer clock_slice_${index}_south_0 $top_clock_cell $x $top_clock_foot_y $tap]
    set net [clock_buffer clock_slice_${index}_south_1 $top_clock_cell $x $top_clock_channel_y $net]
    [$south findITerm clk] connect $net
  }
  detailed_placement

  # Trees below the clock gates come first, so that the leaf trees see how
  # late each gate's registers come behind it and balance the gates against
  # the free registers. A gate's net left out of the first list would get no
  # tree at all, and the second call leaves the trees behind gates as they
  # are.
  clock_tree_synthesis -clk_nets $gated_nets -max_skew $top_clock_max_skew -buf_list $top_clock_tree_cells
  clock_tree_synthesis -clk_nets $leaf_nets -max_skew $top_clock_max_skew -buf_list $top_clock_tree_cells
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(CK)?INV|^(CK)?BUF|^HB|^ICG} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [$iterm getName /]
      }
    }
  }
  return $pins
}

# Late rising arrival at the slow corner
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pin_names} {
  if {[llength $pin_names] == 0} {
    error "clock structure: no register clock pins to average"
  }
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [late_arrival $name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# GROUPS
# What the trim moves, each as {name, pin that a delay buffer goes in front
# of, arrival}: a column's leaf tree by the mean of its registers, gated ones
# included, and a slice by the middle of its registers' window, its clock
# pin's arrival plus the min and max clock tree latency that its view gives
# at that pin's slew (222 to 256 ps at SS).
proc top_clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach net [$block getNets] {
    if {[regexp {^clock_leaf_[0-9]+_out$} [$net getName]]} {
      set leaf [regsub {_out$} [$net getName] {}]
      lappend groups [list $leaf $leaf/A [mean_arrival [registers_below $net]]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [view_register_window [get_pins [$inst getName]/clk]] low high
      lappend groups [list [$inst getName] [$inst getName]/clk [expr {($low + $high) / 2}]]
    }
  }
  return $groups
}

proc insert_delay {pin count} {
  global top_clock_delay_cell
  set place [pin_place [[ord::get_db_block] findITerm $pin]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins $pin] \
      -location $place -buffer_name clock_delay -net_name clock_delay
  }
}

# TRIM
# The aim is the latest group as the tree first stands, and stays fixed
# through the rounds: a group that passed a moving aim would move it, and
# every other group after it. Each round, a group that comes early gets
# delay buffers in front of its pin, its lead in delay steps rounded to the
# nearest, so that the groups end within half a step of the aim. Returns the
# count of buffers added.
proc top_clock_aim {} {
  return [lindex [lsort -real -decreasing -index 2 [top_clock_groups]] 0]
}

proc trim_top_clock {aim} {
  global top_clock_delay_step
  set added 0
  foreach group [top_clock_groups] {
    lassign $group name pin arrival
    set count [expr {int(($aim - $arrival) / $top_clock_delay_step + 0.5)}]
    if {$count > 0} {
      insert_delay $pin $count
      incr added $count
    }
  }
  puts [format "clock structure: %d delay buffers added towards %.1f ps" $added $aim]
  return $added
}

proc report_top_clock {} {
  set groups [top_clock_groups]
  set aim [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
  foreach group $groups {
    lassign $group name pin arrival
    puts [format "clock structure: %-16s %.1f ps, %+.1f ps from the latest group" $name $arrival [expr {$arrival - $aim}]]
  }
  set delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
      incr delays
    }
  }
  puts "clock structure: $delays delay buffers"
}

# LATE COPIES
# Each column's copies of the read data hang behind one clock gate. Where the
# settings give a column delay cells, they go in front of that gate's clock
# pin after the trim, so that the copies capture the read data later than the
# registers' mean, by as much as the paths out of the copies and the hold
# into them leave (useful skew).
proc delay_read_copies {} {
  global read_copy_gate read_copy_clock_delays
  set block [ord::get_db_block]
  set added 0
  for {set column 0} {$column < [llength $read_copy_clock_delays]} {incr column} {
    set count [lindex $read_copy_clock_delays $column]
    if {$count == 0} continue
    set name [string map {[ \\[ ] \\]} [format $read_copy_gate $column]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock structure: no clock gate $name"
    }
    insert_delay $name/CLK $count
    incr added $count
  }
  puts "clock structure: $added delay buffers in front of the read data copies' clock gates"
}
