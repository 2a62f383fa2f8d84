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

# PORT DRIVERS AND LOADS
# The timing views of the slice are written with PORT_DRIVER set empty, because write_timing_model counts the
# clock port's driver into every arc.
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

# The SRAM views are typical only, so their delays carry 10% in place of 5%, and their setup and hold times
# grow by 10% (50 ps of hold becomes 55).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# PORT BUDGETS
# Every link port runs to or from a register in the top's band and is registered here, but for pf_valid and
# pf_data, whose first four groups are written into the staging SRAMs straight from the pins. The far row
# lies about 650 um from the band, wired on M7 over the near slice. Register to register over 650 um of M7,
# repeated by BUFx12f every 160 um, took 372 ps at SS with 5% derate. With room for the broadcast to eight
# slices and for detours, the top keeps 450 ps of each cycle (LINK_BUDGET) and the slice the other 290 ps.
# In shift the top keeps its 1500 ps at the pins and up to 500 ps for the route from mid-edge, 2000 ps in all.
set link_budget [preset LINK_BUDGET 450]
if {$mode eq "shift"} {
    set link_budget 2000
}

# The first four groups of pf_data and pf_valid reach the staging SRAMs' inputs through one multiplexer, which is
# all the delay that they have inside the slice, and the SRAMs ask 55 ps of hold at every corner. The top's
# broadcast starts at a register of the band and so always brings the clock-to-output and the wire: the top
# guarantees 50 ps at the pins in both modes (PF_MIN_BUDGET), which it meets by the hold arcs of the slice's timing
# views and flat timing confirms. At FF the staging SRAMs are clocked up to 39 ps after the registers' mean, so the
# routed slice missed hold by 15.9 ps with 0 and by 9.9 ps with 30.
set pf_min_budget [preset PF_MIN_BUDGET 50]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# CODE BLOCKS
set_input_delay {*}$outside -max $link_budget [get_ports {cb_valid cb_data cb_header cb_last}]
set_input_delay {*}$outside -min 0 [get_ports {cb_valid cb_data cb_header cb_last}]
set_output_delay {*}$outside -max $link_budget [get_ports cb_ready]
set_output_delay {*}$outside -min 0 [get_ports cb_ready]

# PRIOR BEATS
set_input_delay {*}$outside -max $link_budget [get_ports {pf_valid pf_data}]
set_input_delay {*}$outside -min $pf_min_budget [get_ports {pf_valid pf_data}]
set_output_delay {*}$outside -max $link_budget [get_ports pf_credit]
set_output_delay {*}$outside -min 0 [get_ports pf_credit]

# WRITE-BACK
set_input_delay {*}$outside -max $link_budget [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set_output_delay {*}$outside -max $link_budget [get_ports {wb_valid wb_data wb_last wb_one}]
set_output_delay {*}$outside -min 0 [get_ports {wb_valid wb_data wb_last wb_one}]

# EGRESS
set_input_delay {*}$outside -max $link_budget [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set_output_delay {*}$outside -max $link_budget [get_ports {eg_valid eg_data eg_first eg_last}]
set_output_delay {*}$outside -min 0 [get_ports {eg_valid eg_data eg_first eg_last}]

# STATUS
set_output_delay {*}$outside -max $link_budget [get_ports {st_idle st_combining st_block_done st_phase st_error}]
set_output_delay {*}$outside -min 0 [get_ports {st_idle st_combining st_block_done st_phase st_error}]

# RESET AND SCAN
# rst_n comes from a register of the top's reset pipeline and enters two register stages here, like any link.
set_input_delay {*}$outside -max $link_budget [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$outside -max $link_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# The flow reads this file with no mode and would time the scan ports at the core clock, which they never carry in
# operation; sign-off times their paths in shift alone, at 5 ns. The flow leaves out only their setup, so that
# repair still pads their hold. The timing views keep the setup of these ports (SCAN_SETUP 1), which the top judges.
if {$mode eq "" && ![preset SCAN_SETUP 0]} {
    set_false_path -setup -from [get_ports {scan_en scan_in}]
    set_false_path -setup -to [get_ports scan_out]
}
