source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(RUN_DIR)/fixes.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# FILLERS
# Fillers of both threshold flavours, with no decap: decap cells have M1
# shapes of their own that could meet the routed M1 pin wires.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RUN_DIR)/fill.odb
write_def $::env(RUN_DIR)/fill.def
