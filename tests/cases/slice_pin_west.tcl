# A slice layout with eg_data[5] moved from the north edge to the west edge on M4, which the floorplan check
# must fail under pin_sides.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set bterm [$block findBTerm {eg_data[5]}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[[ord::get_db] getTech] findLayer M4]
set y [ord::microns_to_dbu 70.0]
odb::dbBox_create $pin $layer 0 $y [ord::microns_to_dbu 0.2] [expr {$y + [ord::microns_to_dbu 0.024]}]
$pin setPlacementStatus PLACED

write_def $::env(BAD_DEF)
