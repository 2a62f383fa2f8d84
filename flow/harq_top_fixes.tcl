# FINAL FIXES
# The final fixes route again after each change. On the first route's
# violations the router went back and forth between 40 and 580 for 29
# iterations after the input buffers alone (run of 04:00), so each of their
# routes is bounded more tightly. One round of hold buffers left -7.4 ps at FF
# (run of 04:25), so two are made.
set fix_route_iterations 8
set hold_rounds 2
# On a miss of 193 ps the SLVT swaps of the last step gained 0.06 ps for
# 9,707 cells (run of 04:25).
set setup_back 0
