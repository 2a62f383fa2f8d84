# FINAL FIXES
# The final fixes route again after each change. On the first route's
# violations the router went back and forth between 40 and 580 for 29
# iterations after the input buffers alone (run of 04:00), so each of their
# routes is bounded more tightly, and one round of hold buffers is made.
set eco_route_iterations 8
set hold_rounds 1
