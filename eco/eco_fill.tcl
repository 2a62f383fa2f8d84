source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(RUN_DIR)/route.odb

# FILLERS
# The base's filler masters, no decap.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RUN_DIR)/fill.odb
write_def $::env(RUN_DIR)/fill.def
