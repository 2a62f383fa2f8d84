# Fences for the column link registers of the top level.
# link_groups: patterns with %d for the column; link_span: x offsets from the
# north slice's west edge; link_rows: the strip's height in rows, from the
# band's foot.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# North-row slices, west to east: the upper one of each column.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box yMax]]
  }
}
set north_y [tcl::mathfunc::max {*}[lmap c $columns {lindex $c 1}]]
set north {}
foreach c $columns {
  if {[lindex $c 1] == $north_y} {
    lappend north [lindex $c 0]
  }
}
set north [lsort -integer $north]

# The first row above the band's foot
set strip_bottom {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $north_y && ($strip_bottom eq {} || $y < $strip_bottom)} {
    set strip_bottom $y
  }
}
set strip_top [expr {$strip_bottom + $link_rows * $row_height}]

set insts [$block getInsts]
set column 0
foreach slice_x $north {
  set x0 [expr {$slice_x + round([lindex $link_span 0] * $dbu)}]
  set x1 [expr {$slice_x + round([lindex $link_span 1] * $dbu)}]
  set name column_link_$column
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $strip_bottom $x1 $strip_top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $link_groups {
    set pattern [string map {[ \\[ ] \\]} [string map [list %d $column] $pattern]]
    foreach inst $insts {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no cells for region $name"
  }
  puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f" $name $count \
    [expr {$x0 / double($dbu)}] [expr {$strip_bottom / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$strip_top / double($dbu)}]]
  incr column
}
