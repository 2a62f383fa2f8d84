add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps over each SRAM land on its M4 supply pins and join the M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
