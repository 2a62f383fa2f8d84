# CLOCK NETWORK
# The cells from the clock port down to the registers and macros: buffers,
# inverters and clock gates.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]
}

proc clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_sink $inst] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $cells [dict keys $seen]]
}

# EGRESS DRIVERS
# The single-load inverters and buffers between an output port and the last
# net that fans out, from that net's side to the port's, and the location of
# that net's driver.
proc output_run {bterm} {
  set run {}
  set net [$bterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list {} {}]
    }
    set inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    set single [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2}]
    if {!$single || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return [list [lreverse $run] [list $x $y]]
    }
    lappend run $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
}

# CHANGES
# One line per cell: master, place and the net on each signal pin. Fillers
# carry no signal and are left out.
proc instance_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
    dict set signatures [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $signatures
}

proc changed_instances {before after} {
  set changed [dict create]
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc signature_nets {signature} {
  set nets {}
  foreach pin [lindex $signature 3] {
    lappend nets [lindex [split $pin =] 1]
  }
  return $nets
}

# A swap between threshold flavours keeps the footprint and pins, so its
# wires stay.
proc flavour_swap {old new} {
  set pattern {_ASAP7_75t_[A-Z]+$}
  return [expr {[lrange $old 1 end] eq [lrange $new 1 end]
    && [regsub $pattern [lindex $old 0] {}] eq [regsub $pattern [lindex $new 0] {}]}]
}

proc write_touched_nets {before after ports file} {
  set touched [dict create]
  dict for {name signature} [changed_instances $before $after] {
    if {[dict exists $before $name] && [flavour_swap [dict get $before $name] $signature]} continue
    foreach net [signature_nets [dict get $after $name]] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [signature_nets [dict get $before $name]] {
        dict set touched $net 1
      }
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      foreach net [signature_nets $signature] {
        dict set touched $net 1
      }
    }
  }
  set block [ord::get_db_block]
  foreach port $ports {
    dict set touched [[[$block findBTerm $port] getNet] getName] 1
  }
  set out [open $file w]
  foreach net [lsort [dict keys $touched]] {
    puts $out $net
  }
  close $out
  puts "touched nets: [dict size $touched]"
}

# PORT SLACK
# The worst setup and hold slack of each port group, the ECO's budgets in view.
proc report_port_slack {tag} {
  set groups {
    ingress_in  from {ingress_valid ingress_data* ingress_first ingress_last}
    ingress_out to   {ingress_ready}
    sbr_in      from {sbr_arready sbr_rvalid sbr_rdata* sbr_rid* sbr_rresp* sbr_rlast}
    sbr_out     to   {sbr_ar* sbr_rready}
    sbw_in      from {sbw_awready sbw_wready sbw_bvalid sbw_bid* sbw_bresp*}
    sbw_out     to   {sbw_aw* sbw_w* sbw_bready}
    egress_in   from {egress_ready*}
    egress_out  to   {egress_valid* egress_data* egress_last* egress_id* egress_type*}
  }
  set out [open $::env(RUN_DIR)/reports/${tag}_ports.rpt w]
  foreach {group side patterns} $groups {
    set ports [get_ports $patterns]
    if {$side eq "to"} {
      set ports [get_ports $patterns -filter "direction == output"]
    } else {
      set ports [get_ports $patterns -filter "direction == input"]
    }
    set line [format "%-12s" $group]
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -$side $ports -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
      append line [format "  %s %10s" [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    }
    puts $out $line
  }
  close $out
}

# LOCKS AROUND LEGALIZATION
proc lock_unchanged {changed} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend ::eco_locked $inst
  }
}

proc unlock_all {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_locked {}
}

# NETS HELD FROM REPAIR
# The egress port nets and every net on their runs of drivers.
proc eco_egress_nets {ports} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    dict set nets [[$bterm getNet] getName] 1
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach inst [lindex [output_run $bterm] 0] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return $nets
}

proc hold_other_nets {keep} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $keep [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# REPEATERS
# A chain of repeaters, spacing apart on the line from the net's driver to
# the middle of its loads; the loads move to the last repeater's net.
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y] $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $xy
    } else {
      lappend loads $xy $bterm
    }
  }
  return [list $driver $loads]
}

proc insert_repeaters {net master spacing setback prefix} {
  set block [ord::get_db_block]
  lassign [net_ends $net] driver loads
  if {$driver eq {} || [llength $loads] == 0} {
    return 0
  }
  set top [expr {[[$block getDieArea] yMax] - $setback}]
  set xs {}
  set ys {}
  set terms {}
  foreach {xy term} $loads {
    lappend xs [lindex $xy 0]
    lappend ys [expr {min([lindex $xy 1], $top)}]
    lappend terms $term
  }
  set x1 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign $driver x0 y0
  set y0 [expr {min($y0, $top)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if {$count < 1} {
    return 0
  }
  set current $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    foreach term $terms {
      $term disconnect
      $term connect $next
    }
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $next
    set current $next
  }
  return $count
}
