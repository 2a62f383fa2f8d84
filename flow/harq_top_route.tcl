# ROUTING STAGES
# The first detailed route stopped after 16 iterations with 6,517 violations,
# still falling by half an iteration, and extraction refused the layout (run
# of 02:12).
set route_iterations 40
