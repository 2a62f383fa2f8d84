add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Band cells reach the M8 and M9 mesh through M5, M6 and M7 straps. The cut
# pitches of M6 to M7 and M8 to M9 keep the vias at the spacing that the
# kit's rules ask; pdngen's own arrays break it there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.128 -pitch $strap_m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 10.0
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing 1.0 -pitch $mesh_pitch -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# M7 straps over each slice land on its M6 supply pins.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_stripe -grid slice -layer M7 -width $strap_m7_width -spacing 0.128 -pitch $strap_m7_pitch -offset 3.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
