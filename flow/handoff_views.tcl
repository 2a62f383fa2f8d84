source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(VIEW_DB)

# The views are timed on the corner's own extracted parasitics, read ahead of
# the constraints, which find the registers' mean clock arrival on them. The
# make file gives PORT_DRIVER empty, so that no arc counts the clock port's
# driving cell.
set corner $::env(VIEW_CORNER)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

file mkdir $::env(VIEW_DIR)
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc $::env(VIEW_SDC)
} else {
  write_timing_model -library_name harq_top_$corner -cell_name harq_top $::env(VIEW_DIR)/harq_top_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/harq_top.lef
  }
}
