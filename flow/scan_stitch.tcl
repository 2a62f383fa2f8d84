set block [ord::get_db_block]

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [scan_location $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -real -index 0 $flops]

# CHAIN STARTS
# A chain starts at a scan_in port, or at the top at a slice's scan_out pin.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
set starts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[llength $slices] == 0} {
    lappend starts [list 0 $chain [$scan_in getNet]]
    continue
  }
  set per_slice [expr {$scan_chains / [llength $slices]}]
  set slice [lindex $slices [expr {$chain / $per_slice}] 1]
  set slice_chain [expr {$chain % $per_slice}]
  set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
  if {[$slice_in getNet] ne [$scan_in getNet]} {
    $slice_in disconnect
    $slice_in connect [$scan_in getNet]
  }
  set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
  set link [$slice_out getNet]
  if {$link ne "NULL"} {
    foreach bterm [$link getBTerms] {
      $bterm disconnect
    }
  } else {
    set link [odb::dbNet_create $block "scan_link\[$chain\]"]
    $slice_out connect $link
  }
  set pin_x [ord::dbu_to_microns [lindex [$slice getLocation] 0]]
  lappend starts [list $pin_x $chain $link]
}
set starts [lsort -real -index 0 $starts]

# CHAIN ENDS
# The scan_out ports are tied low in the netlist: their drivers go, and a
# buffer from the last flop of the chain takes their place.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc detach_drivers {net} {
  set freed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend freed [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $freed] > 0} {
    set freed [lassign $freed inst]
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set inner [$iterm getNet]
      if {$inner eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$inner getITerms]] > 1 || [llength [$inner getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs $inner
      }
    }
    if {$used} {
      continue
    }
    foreach inner $inputs {
      foreach iterm [$inner getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
          lappend freed [$iterm getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# STITCH
# The flops are cut into one stripe a chain from west to east, in equal
# counts, and each stripe is walked in bands of four rows, alternately
# eastward and westward, from the north edge down. At the top, the chains are
# taken in the order of their slices from west to east, so that each top
# chain is one slice chain followed by the band's flops above it. SDFH has
# only QN, so every chain inverts at each flop.
# A level that sets scan_walk_up walks from the south up instead, so that its
# chains end next to the scan_out pins on the north edge.
set scan_band 1.08
set band_order -decreasing
if {[info exists scan_walk_up] && $scan_walk_up} {
  set band_order -increasing
}
set flop_count [llength $flops]
set stripe 0
set taken 0
foreach start $starts {
  lassign $start - chain source
  set size [expr {($flop_count - $taken) / ($scan_chains - $stripe)}]
  set members [lrange $flops $taken [expr {$taken + $size - 1}]]
  incr taken $size
  incr stripe

  set bands {}
  foreach member $members {
    lassign $member x y inst
    dict lappend bands [expr {int($y / $scan_band)}] $member
  }
  set ordered {}
  set westward 0
  foreach band [lsort -integer $band_order [dict keys $bands]] {
    if {$westward} {
      lappend ordered {*}[lsort -real -decreasing -index 0 [dict get $bands $band]]
    } else {
      lappend ordered {*}[lsort -real -increasing -index 0 [dict get $bands $band]]
    }
    set westward [expr {!$westward}]
  }

  # A level that sets scan_by_clock_gate keeps each clock gate's flops
  # together in the chain, in the walk's order, the gates in the order in
  # which the walk meets them. The flops of one gate share their last clock
  # buffers, so that shift hold between neighbours rests on the tree's skew
  # inside one gate; interleaved with other gates' flops, 7,529 shift paths
  # came within the hold margin before repair (run record "The top on the
  # revision's RTL, clock structure and grid").
  if {[info exists scan_by_clock_gate] && $scan_by_clock_gate} {
    set groups [dict create]
    foreach member $ordered {
      set clock_net [[[lindex $member 2] findITerm CLK] getNet]
      set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
      dict lappend groups $key $member
    }
    set ordered [concat {*}[dict values $groups]]
  }

  set previous $source
  set index 0
  foreach member $ordered {
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [output_net $inst QN "scan_net\[$chain\]\[$index\]"]
    incr index
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  detach_drivers $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts [format "scan: chain %d has %d flops of this level" $chain [llength $ordered]]
}
global_connect
