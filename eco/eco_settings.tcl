# PINS
# A moved egress driver aims at a point this far (dbu) inside the die below its pin.
set egress_pin_setback 2000

# REPAIR
set eco_slew_margin 0
set eco_cap_margin 0

# ROUTING
# The base's router bound; the ECO starts from a routed layout.
set eco_route_iterations $route_iterations

# EGRESS REPEATERS
# The egress nets cross up to 450 um of band. The repair's own chains of
# BUFx2 took about 60 ps per 35 um there (run of 16:03); a strong repeater
# every 100 um is planned at 20 to 33 ps per 100 um.
set egress_repeater_cell BUFx12f_ASAP7_75t_L
set egress_repeater_spacing 100.0

# TIMING REPAIR
# Setup moves on the port paths: no new buffers.
set eco_setup_moves {size unbuffer swap vt_swap}
