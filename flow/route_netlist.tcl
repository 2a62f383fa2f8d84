# Netlist of the routed layout, for the equivalence proof.
read_db $::env(RUN_DIR)/route.odb
write_verilog $::env(RUN_DIR)/route.v
