# ROUTING STAGES
# The first detailed route stopped after 16 iterations with 6,517 violations,
# still falling by half an iteration, and extraction refused the layout (run
# of 02:12).
set route_iterations 40

# LINK REPEATERS
# Not set, so the step is off (flow/link_repeaters.tcl; run record "Repeaters
# on the top's long links"). One BUFx12f every 100 um took the global route
# from -223.1 to -158.1 ps and the detailed route from -193.0 to -103.5 ps,
# but about 830 of the 1,110 repeaters landed in a 20 um stripe at the band's
# foot, where the detailed route stopped itself at 78,994 violations (run of
# 10:25), against 6,517 without them.
