Slice floorplan and placement
=============================

Floorplan
---------

The outline is 192.24 x 142.56 um, a whole number of sites, M5 tracks and
rows, so that the eight copies at the top stay on their grids. The seven LLR
banks stand along the south edge in three facing pairs and one single bank,
each pair mirrored then upright so that both banks' pins face one channel.
The bank row fills the core width, which gives channels of 18.58 um (four,
one of them serving the single bank) and leaves no short row beside a bank.
The four staging and two write-back SRAMs stand in facing pairs along the
north edge, flush with the east end, with 14.04 um pin channels; the rows in
those channels are 12.9 um long and carry a tap at each end.

All 1,253 signal pins are on M5 along the north edge at a pitch of 0.144 um
(three tracks), from x = 6.0 um. We put the clock, reset and scan group
between ``cb_`` and ``pf_``, the group boundary nearest the middle of the edge
(at 80 um of 192). ``cb_`` then lies over the west part of the logic, where
the de-rate matcher's front end stands, and ``pf_`` and ``wb_`` lie over the
staging and write-back SRAMs that they feed and drain. ``eg_`` and ``st_``
follow at the east end, beside the write-back SRAMs and the combiner. An even
pitch keeps the far row's links at the top under half of the M7 tracks over
the near slice.

The grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch), the M6 straps being the supply pins. Each
SRAM has its own M5 straps at 2.16 um pitch over its M4 supply pins.
``check_power_grid`` finds both nets whole after the floorplan and after
placement.

Placement
---------

The runs of 09:38 and 09:51 in the table of runs, on the same netlist, gave
these figures.

======================================= ==================
Figure                                  Value
======================================= ==================
Cells placed (taps apart)               52,929
of which buffers                        1,500
Flops (all SDFH, in 4 chains)           9,395 (2,348 to 2,349 a chain)
SLVT share of the cells                 14.6%
Utilization (cells, taps and SRAMs)     73.0%
Setup WNS / TNS, all endpoints          -38.6 ps / -4.69 ns (474 ends)
Setup WNS / TNS, func                   -38.6 ps / -2.48 ns (233 ends)
Setup WNS from ``scan_en``              -32.8 ps (241 ends)
Hold WNS, ideal clocks, unrepaired      -17.1 ps
Slew, load and fanout limits            no violation
Placement steps, wall, 8 threads        GP 2.0 + 16.7 s, repair 1.3 s
======================================= ==================

The failing endpoints, grouped by the registers at both ends, leaving out
those that start at ``scan_en``:

=================================== ========================================== ========= =====
Start                               End                                        Worst ps  Ends
=================================== ========================================== ========= =====
``u_ctrl.in_data[*]``               ``u_derate.carry[*]``                          -38.6    44
``u_ctrl.in_mode[*]``               ``u_derate.carry[*]``                          -34.6    94
``u_derate.u_control.lane_slot[*]`` ``u_derate.u_control.pass_mask[*]``            -31.2    11
``u_ctrl.header[*]``                ``u_derate.u_setup.third_sum[*]``              -30.0     2
``u_ctrl.header[*]``                ``u_ctrl.sum_high[*]``                         -28.8     5
``u_derate.u_control.lane_slot[*]`` ``u_derate.u_control.row_carry_full_q[*]``     -25.4     4
``u_derate.u_control.pass_bank[*]`` ``u_derate.u_scheduler.update_grant[*]``       -24.4     2
``u_derate.u_control.lane_slot[*]`` ``u_derate.u_control.row_address_q[*]``        -21.9    28
``u_derate.u_control.lane_slot[*]`` ``u_derate.u_control.row_bank_q[*]``           -19.7    12
``u_ctrl.sum_high[*]``              ``u_ctrl.numerator[*]``                        -18.8     2
=================================== ========================================== ========= =====

Views and early sign-off
------------------------

The placed slice gives its LEF and a Liberty view at SS, FF and TT, each
written in a session of its own with no driving cell on the ports (the
clock-to-output of ``eg_data[0]`` reads 108 ps at SS and 57 ps at FF, so the
corners did not mix). ``signoff run signoff/harq_slice.toml --early`` on the
placed DEF passed lock, placement (taps, on all 52,929 cells), exceptions,
constrained and sdc, for SIGNOFF PARTIAL, in 3 minutes.

Diagnosis
---------

- ``u_ctrl.in_data`` and ``u_ctrl.in_mode`` to ``u_derate.carry``: about 19
  gates between the beat register of ``slice_ctrl`` and the de-rate
  matcher's carry register, through the row split and the carry merge, with
  little wire. This is logic depth: the row split wants a register stage of
  its own, or ``in_mode`` a decoded copy per lane group.
- ``u_derate.u_control.lane_slot`` to ``pass_mask``, ``row_carry_full_q``,
  ``row_address_q`` and ``row_bank_q``: the lane control computes a slot and
  everything that depends on it in one cycle.
- ``u_ctrl.header`` to ``u_derate.u_setup.third_sum`` and to
  ``u_ctrl.sum_high``, then ``sum_high`` to ``numerator``: the k0 and filler
  arithmetic from the header takes adds in series with the header decode.
- ``eg_ready`` and ``pf_valid`` to the combiner's counters and to the
  staging SRAMs' enables: these ports keep 450 ps of the cycle for the top,
  which leaves about 270 ps for the slice's logic after them.
- The paths from ``scan_en`` (to the SE pins of the flops) are timed in the
  flow because its SDC leaves ``scan_en`` free at the core clock; its buffer
  tree, built by the repair for slew and load, starts 450 ps into the cycle.
  Sign-off times these paths only in shift, at 5 ns.

No ``repair_timing`` runs at this stage, so the figures above are those of a
timing-driven placement with slew and load repair only.

Earlier runs
------------

The first runs on the slice RTL (09:06 and 09:09) reached -72 and -95 ps,
on a ripple of eleven full adders in ``slice_ctrl`` (``filler_offset`` to
``dm_filler_start``) and on the bank write path of the de-rate matcher's
read-add-write unit (``stage_bank`` to ``u_llr.bank_wdata``). Neither path shows
in the later RTL. Two runs of the same inputs gave
-95 and -61 ps, so a placement at 8 threads does not repeat exactly.
