foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps are left out, so that the placement shows. The top's cells
# are too small to draw at its scale, so its picture shows their density.
set options {{Nets/Power false} {Nets/Ground false}}
if {$::env(PICTURE_DENSITY)} {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)
