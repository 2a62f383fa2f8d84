source $::env(FLOW_DIR)/read_views.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RUN_DIR)/$stage.odb

# The views are timed without set_driving_cell, which would put the clock
# port's driver into every arc: the make file gives PORT_DRIVER empty. It
# also sets SCAN_SETUP, so that the views keep the setup of the scan ports.
# Behind the tree, the views carry the slice's clock latency.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name harq_slice_$corner -cell_name harq_slice \
  $::env(VIEW_DIR)/harq_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/harq_slice.lef
}
