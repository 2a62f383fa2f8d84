Top floorplan and placement
===========================

Floorplan
---------

The outline is 816.48 x 408.24 um (2:1), a whole number of rows and of
0.432 um columns. Two rows of four slices stand in R0 at the south, with
10.8 um channels between columns and between the rows; column c holds slices
2c (north row) and 2c+1 (south row), the two that share egress stream c. The
band above them is 110.16 um tall. We sized it from the busiest cut of the
band once the ECO routes egress west: about 2,900 horizontal wires on M4 and
M6, which give 20.8 and 15.6 tracks per um, at 72% use
(2,900 / (36.4 x 0.72) = 110 um).

The channels beside the slices (10.8 um, and 6.5 um at the east and west
ends) are too narrow for tapped rows, so the taps' side halo cuts the rows
there; only the channel between the two rows, which runs the full width,
keeps rows. The band under the free span carries a density screen of 25%
during placement; the picture shows it nearly empty.

The 2,881 signal pins stand on the north edge at one pitch of 0.1841 um,
alternately on M5 and M7, in the order of the specification: a free span as
wide as egress (1,056 pins, 4.3 to 198.8 um), then ingress, soft-buffer read,
clock, reset and scan, soft-buffer write and egress. The pitch follows from
centring the clock group on the edge (402.1 to 414.4 um) with the free span
starting at the west end; the east end keeps 87 um without pins.

The grid has M1 and M2 rails, M5 and M6 straps in the band, M7 straps of
0.544 um at 10.8 um pitch over the band and over each slice, where they land
on the slice's M6 supply pins, and an M8 and M9 mesh of 1.6 um straps at
43.2 um pitch, whose M9 straps are the supply pins. M6 to M7 vias are cut at
0.078 um and M8 to M9 vias at 0.114 um, the pitches that the kit's rules ask.
``check_power_grid`` finds both nets whole.

Scan
----

Each of the 32 chains starts at a slice chain and goes on through a share of
the band's flops, taken in stripes from west to east in the order of the
slices' scan-out pins. The two flops of the reset synchronizer stay out.

In the run of 09:51 the slice has 9,395 flops in four chains of 2,348 or
2,349, and the band 21,729 scan flops, of which 679 or 680 go to each top
chain. Every top chain then holds 3,027 to 3,029 flops, over the limit of
3,000. The 32 chains hold 96,889 flops in all, and 32 chains of 3,000 hold
96,000, so no split of the same flops meets the limit: the flop count has to
fall by some 890, or the chains become more than the 32 that the ports
allow. In the run of 10:13 the band had 22,865 scan flops, 714 or 715 a
chain, and the chains held 3,062 to 3,064 flops.

Placement
---------

The run of 09:51 in the table of runs gave these figures.

======================================= ==================
Figure                                  Value
======================================= ==================
Cells placed (taps apart)               107,007
of which buffers                        42,616
Flops (all but two SDFH)                21,731
SLVT share of the cells                 28.0%
Utilization (cells, taps and slices)    72%
Setup WNS / TNS, all endpoints          -684.0 ps / -135.7 ns (2,053 ends)
Setup WNS / TNS, func                   -653.4 ps / -128.1 ns (1,916 ends)
Setup WNS of the scan paths             -684.0 ps (136 ends)
Hold WNS, ideal clocks, unrepaired      +10.9 ps
Placement steps, wall, 8 threads        GP 2.0 + 96.5 s, repair 4.0 s, DP 16.9 s
======================================= ==================

The failing endpoints outside the scan paths, grouped by the registers at
both ends. The worst scan path, from ``scan_in`` to the far slice's
``scan_in``, misses by 684 ps; sign-off times it in shift only.

================================= ========================================= ========= =====
Start                             End                                       Worst ps  Ends
================================= ========================================= ========= =====
``u_cb_dispatcher.out_data[*]``   ``u_slice1/cb_data[*]``                      -653.4   159
``u_slice0/cb_ready``             ``u_cb_dispatcher.cb_valid[*]``              -550.9     8
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_status[*]``            -522.1     2
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_presented``            -500.0     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_kind[*]``              -468.2     4
``u_slice0/cb_ready``             ``u_cb_dispatcher.skid_full``                -467.0     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_header``               -466.9     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_last``                 -466.8     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.u_out_gate.u_cell/ENA``    -445.7     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.out_full``                 -415.9     1
``u_slice0/cb_ready``             ``u_cb_dispatcher.state[*]``                 -406.3     2
``u_cb_dispatcher.out_data[*]``   ``u_slice0/cb_data[*]``                      -371.2    56
``u_cb_dispatcher.out_status[*]`` ``u_slice0/cb_data[*]``                      -328.8     2
``u_cb_dispatcher.out_header``    ``u_slice0/cb_header``                       -323.0     1
================================= ========================================= ========= =====

Early sign-off
--------------

``signoff run signoff/harq_top.toml --early`` on the placed DEF, with the
slice's three views, passed lock, placement (taps, on all 107,007 cells),
exceptions, constrained and sdc, for SIGNOFF PARTIAL, in 6 minutes. It noted
that ``rst_n`` is timed by its ``set_max_delay`` alone.

Diagnosis
---------

The top's misses are set by its links, and the placement stage repairs only
slew and load. Its buffering leaves BUFx2 and BUFx3 repeaters at 100 to
330 ps a stage on the broadcast nets, and the
estimate takes the platform's mean wire (32 ohm per um), where the long links
will route on M5 to M7 (12 to 19 ohm per um). To tell the RTL's own misses
from these, we timed the placement of 09:38 twice more in scratch sessions,
with ``repair_timing`` after it: once with the platform's wire values, once
with those of M5 to M7.

=========================================== ============ ========== ===========
Scratch session on the placed top           WNS func     TNS func   Ends func
=========================================== ============ ========== ===========
As placed, platform wire values             -733.7 ps    -158.1 ns  2,721
``repair_timing``, platform wire values     -199.7 ps    -5.93 ns   154
``repair_timing``, M5 to M7 wire values     -104.4 ps    -0.53 ns   19
=========================================== ============ ========== ===========

The same ``repair_timing`` on the placed slice, with the platform's values,
met every endpoint (+11.4 ps), so the slice's misses are within reach of
sizing and buffering.

What is left after repair belongs to the RTL:

- ``sbr_rvalid`` to ``u_softbuf_engine.u_forward.next_tag``,
  ``outstanding`` and ``tag_count``: the R valid is used in logic before any
  register, against the plan's pin registers for the soft-buffer ports. Its
  300 ps port budget leaves about 420 ps for that logic and the wire from
  the pin.
- ``egress_ready`` to ``u_egress_packer.finish_pending``: the same, with the
  320 ps egress budget.
- ``u_cb_dispatcher.out_data`` and ``u_io_regs.core_r_data`` to ``cb_data``
  and ``pf_data`` of the slices in the east column (``u_slice6``,
  ``u_slice7``): one register drives each bit to all eight slices, a tree of
  about 1,500 um for a bit. A copy of these registers for each column, or a
  register stage in the band on the way east and west, would keep each net
  to two slices.
- ``u_slice0/cb_ready`` (``u_slice1`` in other runs) to ``u_cb_dispatcher.cb_valid``,
  ``feed_left``, ``out_status``, ``state`` and the enable of its clock gate:
  the slices' ``cb_ready`` and status outputs are used in logic straight
  from the west column, 250 to 450 um away, where the slice's constraints
  expect a register in the band.
