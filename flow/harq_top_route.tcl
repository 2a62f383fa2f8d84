# ROUTING STAGES
# The first detailed route stopped after 16 iterations with 6,517 violations,
# still falling by half an iteration, and extraction refused the layout (run
# of 02:12).
set route_iterations 40

# LINK REPEATERS
# One BUFx12f every 100 um on the long links after repair on the global
# routes: on the global route of 04:25 this took setup from -223.1 to -95.3 ps
# and TNS from 31.6 to 10.3 ns (558 links, 2,593 buffers out, 1,110 in),
# against -151.6 ps with single-load runs alone and -148.7 ps at 150 um.
# Keeping the new nets on M5 to M7 gave -100.8 ps, with more overflow.
set link_repeater_cell BUFx12f_ASAP7_75t_SL
set link_repeater_spacing 100
set link_repeater_min_length 100
set link_repeater_paths 5000
# Repeaters moved off the north slices onto the band's first rows stopped the
# detailed route at 81,553 violations, 57,257 of them between y = 330 and 340
# um over the link strips (run of 09:32); left out, the global route read
# -289.2 ps (run of 10:05). They go 20 um into the band, above the strips.
set link_repeater_snap_offset 20
