# SETTINGS
# A variable set before this file is read wins over the environment, and both over the default.
proc preset {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# Sign-off names the mode. Synthesis and the layout flow read this file without one: they time the core clock
# and leave scan_en free, so that repair also mends hold on the shift paths.
set mode [preset SIGNOFF_MODE ""]

# CLOCK
if {$mode eq "shift"} {
    set clock scan_clk
    set period 5000.0
} else {
    set clock core_clk
    set period 740.7
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# scan_en is low in functional operation and high while the chains shift.
if {$mode ne ""} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# The tester holds rst_n high while the chains shift, so the synchronizer stays released.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
}

# PORT DRIVERS AND LOADS
# Timing views are written with PORT_DRIVER set empty, because write_timing_model counts the clock port's driver
# into every arc.
set port_driver [preset PORT_DRIVER BUFx4_ASAP7_75t_L]
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# The ECO revision sets SOFTBUF_BUDGET to 385 and EGRESS_OUTPUT_BUDGET to 335 before this file is read.
set pin_budget [expr {ceil(0.30 * $period)}]
if {$mode eq "shift"} {
    set ingress_budget $pin_budget
    set softbuf_budget $pin_budget
    set egress_input_budget $pin_budget
    set egress_output_budget $pin_budget
} else {
    set ingress_budget [preset INGRESS_BUDGET 275]
    set softbuf_budget [preset SOFTBUF_BUDGET 300]
    set egress_input_budget [preset EGRESS_INPUT_BUDGET 320]
    set egress_output_budget [preset EGRESS_OUTPUT_BUDGET 320]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# INGRESS
set ingress_inputs [get_ports {ingress_valid ingress_data ingress_first ingress_last}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# SOFT-BUFFER READ
set read_inputs [get_ports {sbr_arready sbr_rvalid sbr_rdata sbr_rid sbr_rresp sbr_rlast}]
set read_outputs [get_ports {sbr_arvalid sbr_araddr sbr_arid sbr_arlen sbr_arsize sbr_arburst sbr_arlock
                             sbr_arcache sbr_arprot sbr_rready}]
set_input_delay {*}$outside -max $softbuf_budget $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max $softbuf_budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# RESET AND SCAN
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $pin_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $pin_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# The flow reads this file with no mode and would time the scan ports, and the links from each slice's chain to the
# band's part of the chain, at the core clock, which they never carry in operation; sign-off times their paths in
# shift alone, at 5 ns. The flow leaves out only their setup, so that repair still pads their hold. The hand-off
# timing views keep the setup of these ports (SCAN_SETUP 1), which the level above judges in shift.
if {$mode eq "" && ![preset SCAN_SETUP 0]} {
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to [get_ports scan_out]
    set_false_path -setup -through [get_pins u_slice*/scan_out*]
}

# In func mode scan_en is held low, so no flop captures what scan_in carries: every scan flop takes its D
# input, at the top and in the slices, whose scan_in pins feed only their chains. Timed at the core clock,
# these ports' paths into the slices' chains missed by up to 95.0 ps (sign-off run of 00:19 on 25 December,
# scan_in[7] to u_slice1) though they carry nothing in operation. The equivalence of both levels' netlists
# with the RTL, which reads no scan input, with scan_en held at 0 (sign-off equiv group, make equiv-slice and
# make equiv-top) proves that nothing but scan_out depends on scan_in in this mode. Shift times these paths
# at 5 ns.
if {$mode eq "func"} {
    set_false_path -from [get_ports scan_in]
}

# rst_n is asynchronous and reaches only the first flop of the two-flop synchronizer, so it has no hold check.
# Its path is bounded by one period instead, and the input delay keeps that flop a constrained endpoint in the
# layout tools. The delay counts from the clock's source: counted from the registers' mean arrival, whose
# latency the bound does not ignore, it failed by 125 ps once the register tree waited for the slices.
if {$mode ne "shift"} {
    set_input_delay -clock $clock -max $pin_budget [get_ports rst_n]
    set_input_delay -clock $clock -min 0 [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
}

# SOFT-BUFFER WRITE
set write_inputs [get_ports {sbw_awready sbw_wready sbw_bvalid sbw_bid sbw_bresp}]
set write_outputs [get_ports {sbw_awvalid sbw_awaddr sbw_awid sbw_awlen sbw_awsize sbw_awburst sbw_awlock
                              sbw_awcache sbw_awprot sbw_wvalid sbw_wdata sbw_wstrb sbw_wlast sbw_bready}]
set_input_delay {*}$outside -max $softbuf_budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max $softbuf_budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# EGRESS
set egress_outputs [get_ports {egress_valid egress_data egress_last egress_id egress_type}]
set_input_delay {*}$outside -max $egress_input_budget [get_ports egress_ready]
set_input_delay {*}$outside -min 0 [get_ports egress_ready]
set_output_delay {*}$outside -max $egress_output_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
