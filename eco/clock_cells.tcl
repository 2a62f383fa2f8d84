source $::env(FLOW_DIR)/read_views.tcl
source $::env(ECO_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
read_db $::env(CLOCK_DB)
read_spef -corner slow $::env(CLOCK_SPEF)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# PORT SLACK
report_port_slack $::env(CLOCK_TAG)

# CLOCK CELLS
set out [open $::env(CLOCK_REPORT) w]
lassign [clock_cells] cells nets
foreach name [lsort [dict keys $cells]] {
  set inst [dict get $cells $name]
  lassign [$inst getLocation] x y
  puts $out "cell $name [[$inst getMaster] getName] $x $y [$inst getOrient]"
}

# INSERTION DELAY AT SS
# The clock arrival at every register and slice clock pin, extracted wires.
foreach pin [all_registers -clock_pins] {
  puts $out "sink [get_full_name $pin] [clock_arrival $pin]"
}
close $out
