proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins go one by one onto the north edge from x eastward, one pitch apart,
# taking the layers in turn; each lands on the nearest free track.
proc place_north_pins {names x pitch layers die_height} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set location [list [expr {$x + ($index + 0.5) * $pitch}] $die_height]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [expr {$x + $index * $pitch}]
}
