source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(RUN_DIR)/final.odb

# The views are timed on the extracted parasitics of their own corner, read
# ahead of the constraints, which find the registers' mean clock arrival on
# them. The make file gives PORT_DRIVER empty and SCAN_SETUP set, as for the
# views of placement and the clock tree.
set corner $::env(VIEW_CORNER)
read_spef $::env(RUN_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name harq_slice_$corner -cell_name harq_slice \
  $::env(VIEW_DIR)/harq_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/harq_slice.lef
}
