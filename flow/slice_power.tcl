add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 2.0

# RAIL ENDS
# The rails stop at each SRAM's halo, and a rail end several microns past the
# last regular strap fed the SRAM clock buffers beside it through M1 and M2
# alone. An extra strap pair stands just inside each halo edge that faces
# rows, unless a regular pair is already that close.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set strap_pair_width [expr {2 * $strap_m5_width + 0.072}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}] \
      [expr {[lsearch $rail_end_masters [$master getName]] >= 0}]]
  }
}

proc in_keepout {left right bottom top keepouts} {
  foreach keepout $keepouts {
    lassign $keepout xmin ymin xmax ymax
    if {$right > $xmin && $left < $xmax && $top > $ymin && $bottom < $ymax} {
      return 1
    }
  }
  return 0
}

set rail_end_offsets {}
foreach keepout $keepouts {
  lassign $keepout xmin ymin xmax ymax strapped
  if {!$strapped} {
    continue
  }
  foreach side {west east} {
    if {$side eq "west"} {
      set right [expr {$xmin - $rail_end_gap}]
      set left [expr {$right - $strap_pair_width}]
    } else {
      set left [expr {$xmax + $rail_end_gap}]
      set right [expr {$left + $strap_pair_width}]
    }
    if {$left < $core_left || $right > $core_right} {
      continue
    }
    if {[in_keepout $left $right $ymin $ymax $keepouts]} {
      continue
    }
    # A regular pair starts 0.06 um left of its offset, its VSS strap first.
    set regular_left [expr {$core_left + $strap_m5_offset - 0.06}]
    set nearest [expr {int(floor(($left - $regular_left) / $strap_m5_pitch))}]
    set covered 0
    foreach step {-1 0 1 2} {
      set pair_left [expr {$regular_left + ($nearest + $step) * $strap_m5_pitch}]
      set pair_right [expr {$pair_left + $strap_pair_width}]
      if {$pair_left < $right + $rail_end_reach && $pair_right > $left - $rail_end_reach &&
          ![in_keepout $pair_left $pair_right $ymin $ymax $keepouts]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set offset [expr {round(($left + 0.06 - $core_left) / 0.048) * 0.048}]
    if {[lsearch -real $rail_end_offsets $offset] < 0} {
      lappend rail_end_offsets $offset
    }
  }
}

foreach offset $rail_end_offsets {
  puts [format "rail end strap pair at x %.3f" [expr {$core_left + $offset}]]
  add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch \
    -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps over each SRAM land on its M4 supply pins and join the M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
