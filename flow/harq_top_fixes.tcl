# FINAL FIXES
# The final fixes route again after each change. On the first route's
# violations the router went back and forth between 40 and 580 for 29
# iterations after the input buffers alone (run of 04:00), so each of their
# routes is bounded more tightly. One round of hold buffers left -7.4 ps at FF
# (run of 04:25), so two are made.
set fix_route_iterations 8
set hold_rounds 2
# The repair on the route times the nets that it makes without the far-row
# derate below, so that its last layout met setup by +11.7 ps in its own
# report and missed by -0.5 ps with the derate set again (run of 11:09;
# sign-off: -3.9 ps on u_slice3/eg_data[2]). The last step therefore swaps
# to SLVT the cells on paths within 20 ps of a miss at SS, where their
# outputs have 15 ps of hold to spare at FF.
set setup_back_margin 20
set setup_back_hold 15
# Sign-off read hold 9.7 ps worse at FF than the final layout's own report
# on u_reset_ctrl.slice_rst_n[7] into u_slice7/rst_n (-6.1 ps against at
# least +3.6 ps; sign-off run of 00:19 on 25 December on the layout of
# 00:11), so the top's hold rounds take every end within 15 ps of a miss.
set hold_fix_margin 15
# Repair on the extracted route ahead of the hold rounds: slew broke the
# limit on 251 pins at SS and setup lost 52 ps between the global route and
# the final layout of 01:38 (flow/final_fixes.tcl, REPAIR ON THE ROUTE).
# Sign-off read the top of 06:32 up to 10 ps slower than the flow on the
# read data into column 3's copies (-11.1 ps against -0.6 ps) and on
# scan_out[29] (-4.8 ps), past the crossing nets' multiple. With the repair
# aiming 15 ps past setup in four rounds (layout of 06:58) sign-off still
# read -6.2 ps on u_slice3/eg_data[2] and -4.2 ps on scan_out[29], about
# 20 ps below the flow's own figures: the repair aims 30 ps past setup.
set route_repair_rounds 4
set route_repair_margin 30
# Of the 16 pins that the repair left over the slew limit (run of 04:09 on
# the route of 01:38), the worst were bus repeaters' chain stages, which it
# may not touch while they are kept: they are freed for it.
set route_repair_free {bus_repeater*}
# Sign-off reads the far row's slice clocks later than the flow does: the
# clock run from the band's foot over the near slice to the channel buffer
# (clock_slice_N_south_0 to _1, 175 um on M7, 2.37 kOhm and 35 fF in both
# extractions) took 83.4 ps at FF in sign-off against 59.1 ps in the flow's
# report on the layout of 01:38, so hold into u_slice7/rst_n read -6.1 ps
# there and +18.5 ps here (u_slice1/rst_n: +1.6 ps against +19.0 ps). The
# far row's slice inputs (u_slice1, 3, 5 and 7) therefore count as hold
# misses within 30 ps; 18 of their 4,140 inputs lay within it on that layout.
set hold_fix_pin_margins {{u_slice1/* 30} {u_slice3/* 30} {u_slice5/* 30} {u_slice7/* 30}}

# Sign-off times the wires that cross the near row of slices on M7 slower
# than the flow's extraction: on the final layout of 04:33 the far-row
# clock run (clock_slice_3_south_0 to _1) took 104.1 ps at SS in sign-off
# against 76.1 ps in the flow, about 1.5 to 1.8 times the flow's wire delay,
# and a far-row output's crossing stage (bus_repeater229874 to 229872) 91.9
# against 69.9 ps, so that the far row's slice outputs met setup by 22.3 ps
# in the flow and missed by 33.8 ps in sign-off (21 ends, all from the far
# row). The final fixes therefore time every net with pins on both sides of
# the near row (5,206 nets) at a multiple of its late wire delay: the far
# row's clock runs (launch for setup, capture for hold) and its links'
# crossing stages. On that layout a multiple of 1.8 read the three worst
# far-row ends at -45.9, -26.3 and -22.6 ps against sign-off's -33.8, -17.6
# and -15.7 ps, and 1.0 at +22.3, +23.3 and +25.4 ps: each meets sign-off's
# figure at 1.66 to 1.68, so 1.7 is taken.
set crossing_net_derate 1.7
proc fixes_timing {} {
  global crossing_net_derate
  set block [ord::get_db_block]
  set north_bottom {}
  set north_top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$north_top eq {} || [$box yMax] > $north_top} {
      set north_top [$box yMax]
      set north_bottom [$box yMin]
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$y < $north_bottom} { set below 1 }
      if {$y > $north_top} { set above 1 }
    }
    if {$below && $above} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "crossing nets: no net has pins on both sides of the near row"
  }
  # The constraints leave the scan outputs' setup out of the flow's timing,
  # but sign-off's func mode times them against the 300 ps output budget:
  # on the layout of 07:31 scan_out[29] missed by 3.6 ps there, behind five
  # small buffers of repair. The final fixes time them.
  unset_path_exceptions -setup -to [get_ports scan_out*]
  set_timing_derate -late -net_delay $crossing_net_derate [get_nets [lmap name $names {string map {[ \\[ ] \\]} $name}]]
  puts [format "crossing nets: %d nets across the near row at %.2f times their late wire delay" \
    [llength $names] $crossing_net_derate]
}

# READ DATA BRANCHES
# Hold repair at the clock tree put up to five hold buffers on each sbr_rdata
# pin's net ahead of the branch into the column chains (127 ps at SS on
# sbr_rdata[27] in the layout of 08:20), for the copies and list page
# registers under the pins. Column 3's copies paid for them with four clock
# delay cells, 84.7 ps after the port registers' mean at SS against the
# 37.0 ps limit. Each column 3 chain therefore starts from a BUFx12f of its
# own under the pin, and three of the delay cells go. The chain's repeaters
# stay out of the repair on the route: freed, it sized their first stage
# down and put slew buffers between them, and the copies met setup by only
# +1.9 ps (run of 10:47, against +23.4 ps kept, run of 11:09).
set read_branch_columns {3}
set read_branch_cell BUFx12f_ASAP7_75t_SL
set read_branch_clock_cells 1
set read_branch_offset 8
set read_copy_register {u_io_regs.g_column[%d].read_data[*]$_DFF_P_}

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc branch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Registers reached from a cell's output through buffers alone
proc branch_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[branch_is_buffer $next]} {
        lappend found {*}[branch_registers $next]
      } else {
        lappend found [$next getName]
      }
    }
  }
  return $found
}

# Takes out a buffer whose output net is left without loads, and so on
# toward the pin
proc branch_sweep {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![branch_is_buffer $inst]} break
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The chain's repeaters are renamed read_repeater and kept through the
# repair on the route, which frees the other bus repeaters
proc branch_keep {first} {
  set inst $first
  while 1 {
    set net [[$inst findITerm Y] getNet]
    $inst rename [regsub {^bus_repeater} [$inst getName] read_repeater]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match bus_repeater* [$inst getName]]} break
  }
}

proc fixes_netlist {} {
  global read_branch_columns read_copy_gate read_copy_register read_branch_cell read_branch_clock_cells read_branch_offset
  set block [ord::get_db_block]
  foreach column $read_branch_columns {
    set moved 0
    set swept 0
    set pattern [string map {[ \\[ ] \\]} [format $read_copy_register $column]]
    set copies {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend copies $inst
      }
    }
    foreach inst $copies {
      set chain {}
      set net [[$inst findITerm D] getNet]
      while {[llength [$net getBTerms]] == 0} {
        set driver [branch_driver $net]
        if {$driver eq "NULL" || ![branch_is_buffer [$driver getInst]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[llength [$net getBTerms]] == 0} continue
      set pin_net $net
      set first {}
      foreach cell $chain {
        if {[string match bus_repeater* [$cell getName]]} {
          set first $cell
        }
      }
      if {$first eq {}} continue
      set input [$first findITerm A]
      set old [$input getNet]
      set others 0
      foreach name [branch_registers $first] {
        if {![string match $pattern [string map {\\ {}} $name]]} {
          incr others
        }
      }
      if {$others > 0} continue

      # Move the chain onto the pin's net
      set pin_kept [$pin_net isDoNotTouch]
      $first setDoNotTouch 0
      $old setDoNotTouch 0
      $pin_net setDoNotTouch 0
      if {$old ne $pin_net} {
        $input disconnect
        $input connect $pin_net
        if {[$old getWire] ne "NULL"} {
          odb::dbWire_destroy [$old getWire]
        }
        set before [llength [$block getInsts]]
        branch_sweep $old
        incr swept [expr {$before - [llength [$block getInsts]]}]
      }
      if {[$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
      }

      # Branch buffer under the pin
      set box [[lindex [[lindex [$pin_net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - round($read_branch_offset * [$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $read_branch_cell -load_pins [get_pins [$input getName /]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name read_branch -net_name read_branch
      set branch [$input getNet]
      [[branch_driver $branch] getInst] setDoNotTouch 1
      $branch setDoNotTouch 1
      $pin_net setDoNotTouch $pin_kept
      branch_keep $first
      incr moved
    }

    # Clock delay cells in front of the column's gate
    set gate [$block findInst [string map {[ \\[ ] \\]} [format $read_copy_gate $column]]]
    if {$gate eq "NULL"} {
      error "read data branches: no clock gate [format $read_copy_gate $column]"
    }
    set clock_pin [$gate findITerm CLK]
    set chain 0
    set net [$clock_pin getNet]
    while 1 {
      set driver [branch_driver $net]
      if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} break
      if {[llength [$net getITerms]] != 2} break
      incr chain
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set delays 0
    while {$chain - $delays > $read_branch_clock_cells} {
      set net [$clock_pin getNet]
      set driver [branch_driver $net]
      set cell [$driver getInst]
      set upstream [[$cell findITerm A] getNet]
      foreach object [list $cell $net $upstream $gate] {
        $object setDoNotTouch 0
      }
      $clock_pin disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $clock_pin connect $upstream
      if {[$upstream getWire] ne "NULL"} {
        odb::dbWire_destroy [$upstream getWire]
      }
      incr delays
    }
    puts [format "read data branches: column %d, %d chains on a buffer at their pin, %d buffers left without loads taken out, %d clock delay cells taken out" \
      $column $moved $swept $delays]
    if {$moved == 0} {
      error "read data branches: no chain of column $column moved"
    }
  }
}
