source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(RUN_DIR)/place.odb

# The views are timed without set_driving_cell, which would put the clock
# port's driver into every arc: the make file gives PORT_DRIVER empty.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
file mkdir $::env(RUN_DIR)/abstract
write_timing_model -library_name harq_slice_$corner -cell_name harq_slice \
  $::env(RUN_DIR)/abstract/harq_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RUN_DIR)/abstract/harq_slice.lef
}
