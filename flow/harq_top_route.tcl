# ROUTING STAGES
# The first detailed route stopped after 16 iterations with 6,517 violations,
# still falling by half an iteration, and extraction refused the layout (run
# of 02:12).
set route_iterations 40

# The final fixes route again after each change. On the first route's
# violations the router went back and forth between 40 and 580 for 29
# iterations after the input buffers alone (run of 02:57), so each of their
# routes is bounded more tightly, and one round of hold buffers is made.
set eco_route_iterations 8
set hold_rounds 1
