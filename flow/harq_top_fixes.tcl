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
# Sign-off read hold 9.7 ps worse at FF than the final layout's own report
# on u_reset_ctrl.slice_rst_n[7] into u_slice7/rst_n (-6.1 ps against at
# least +3.6 ps; sign-off run of 00:19 on 25 December on the layout of
# 00:11), so the top's hold rounds take every end within 15 ps of a miss.
set hold_fix_margin 15
