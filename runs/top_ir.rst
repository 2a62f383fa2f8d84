Static drop of the top by join
==============================

The first full sign-off run of the top (run record "Top sign-off, first full
run") read a static drop of 9.79% on VDD and 10.82% on VSS against the top's
2.0%, worst at u_slice1, from the 200 modelled bumps. The analysis writes the
current of every segment of the grid, but voltages only at instance pins, so
``flow/ir_joins.py`` rebuilds the drop at every node of M5 to M9 and of the
slices' M6 pins from those currents and the kit's resistances, and reads the
drop level by level: the mean drop of the M9, M8 and M7 nodes over each
slice, of the nodes where M6-M7 vias land on the slice's M6 pins, and the
drop at the slice's own instance. Each join is the rise from one level to the
next, so it counts the vias between them and the lower layer's own
spreading. ``make ir-joins`` runs it on the last sign-off run, and rejects a
current file with a field that is not a number (seen to fail on such a file
at line 500). On the first sign-off run the rebuilt drop at each slice came
within 3% of the drop that the analysis reports.

Before: the mesh at 43.2 um
---------------------------

From the sign-off run of 07:19 on the routed top of 04:42, in mV and % of
0.7 V, at the worst slice (u_slice1) and the median of the eight:

.. code-block:: text

   join                         worst slice      %  median      %
   VDD
   bump to M9                          3.95   0.56    3.74   0.53
   M9 to M8                            6.52   0.93    6.25   0.89
   M8 to M7                            4.55   0.65    4.21   0.60
   M7 to M6 pins                       1.41   0.20    1.27   0.18
   M6 pins to current point           52.09   7.44   48.42   6.92
   total, reported                    68.53   9.79   63.37   9.05
   VSS
   bump to M9                          4.64   0.66    3.72   0.53
   M9 to M8                            7.76   1.11    6.74   0.96
   M8 to M7                            4.39   0.63    4.55   0.65
   M7 to M6 pins                       1.66   0.24    1.64   0.23
   M6 pins to current point           57.30   8.19   54.10   7.73
   total, reported                    75.76  10.82   70.27  10.04

Two causes stand out.

- The analysis joins a hardened block's current to the centre of each of
  its supply-pin shapes, and the slice's M6 pins are straps that run its
  whole width. All of a slice's current (153 mA) therefore crosses half a
  pin to one line down the slice's middle (x = 113.6 um for u_slice1). Along
  the VDD pin at y = 79.6 um of u_slice1 the rebuilt drop is 2.7 mV under
  the M7 straps at the slice's edges and 64.5 mV at its centre. In the
  slice that current enters its pins all along them, through its own M5
  straps every 5.4 um, and the slice's own analysis (0.98%, fed at its pins)
  already counts it. This join is three quarters of the reported figure.
- The top's own grid drops 16.4 mV (2.35%) on VDD and 18.5 mV (2.64%) on
  VSS from the bumps to the mean landing on the worst slice's pins, more than
  the whole 2.0%. Most of it lies in the M8 and M9 mesh, whose 1.6 um straps
  at 43.2 um give each net 10.8 ohm a square.

The worst cell outside the slices (``rebuffer243418`` at the band's foot,
50.6 mV, 7.22%) sees 28.3 mV between M9 and M8 and 13.6 mV from the band's M5
straps to its rail.

Share of the 2.0%
-----------------

The top's 2.0% (14 mV) counts from the bumps to the slices' pins; the
slices' pins down to their rails belong to the slice's 1.0%. We share it as:

============================== ======== =========
Join                           Share    mV
============================== ======== =========
Bump to M9                     0.5%     3.5
M9 to M8                       0.5%     3.5
M8 to M7                       0.5%     3.5
M7 to the slices' M6 pins      0.3%     2.1
Margin                         0.2%     1.4
============================== ======== =========

The fix
-------

The M8 and M9 pairs now repeat every 10.8 um (``mesh_pitch`` in
``flow/harq_top.tcl``), which gives each net 2.7 ohm a square. M8 may be at
most 2.0 um wide, so the strap width stays at 1.6 um, whose via arrays passed
the kit's rules; the M8-M9 vias keep their 0.114 um cut pitch and the M6-M7
vias their 0.078 um one. The bumps stay at 43.2 um, on every fourth pair
(``bump_pitch``, ``flow/bumps.py``), so the sites and feed points in the
top's sign-off configuration are the same (``make bumps`` left the block
unchanged). The M7 straps keep their pitch and width over both rows, so the
far-row links have the M7 tracks that they had.

The floorplan of 16:06 (``make THREADS=2 top``) passes ``check_power_grid``
on both nets. The placement that followed read +60.4 ps of setup and
-11.0 ps of hold with ideal clocks, against +57.6 ps and -10.5 ps in the
main tree's build of the same RTL, so the mesh changes nothing there.

Candidate on the routed top
---------------------------

The sign-off analysis needs a routed top, so the candidate is the routed DEF
of 04:42 with its M8 and M9 straps and its M7-M8 and M8-M9 vias replaced by
those of the floorplan of 16:06. The M7 straps stay as routed; 232 of the new
M7-M8 vias, which would land on the parts of the band's M7 straps that the
new floorplan makes longer, were left out. ``signoff run signoff/harq_top.toml
--only ir -j 1`` ran on it with its own ``--out`` from 16:47 to 17:40 (54
minutes, beside the run below):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3218 s
         fail drop/VDD: 5.6003 % (at most 2), 39.2 mV at u_slice1 (113.616, 79.604)
         fail drop/VSS: 6.1069 % (at most 2), 42.7 mV at u_slice1 (113.616, 79.22)

=============================== ============= ============= ============= =============
Join (worst slice, u_slice1)    VDD before    VDD after     VSS before    VSS after
=============================== ============= ============= ============= =============
Bump to M9                      3.95 mV       8.95 mV       4.64 mV       9.07 mV
M9 to M8                        6.52 mV       0.13 mV       7.76 mV       0.03 mV
M8 to M7                        4.55 mV       0.20 mV       4.39 mV       0.05 mV
M7 to M6 pins                   1.41 mV       0.25 mV       1.66 mV       0.36 mV
Bumps to M6 pins (top's grid)   16.43 mV      9.53 mV       18.45 mV      9.51 mV
                                2.35%         1.36%         2.64%         1.36%
M6 pins to current point        52.09 mV      29.66 mV      57.30 mV      33.24 mV
Total, reported                 68.53 mV      39.20 mV      75.76 mV      42.75 mV
                                9.79%         5.60%         10.82%        6.11%
=============================== ============= ============= ============= =============

The top's own grid now takes 1.36% from the bumps to the slices' pins, within
its 2.0%, but bump to M9 (1.28%) is over its share: with the straps under a
bump now joined to the mesh every 10.8 um, the spreading from the 16 um of
strap under each pad is what remains. The slices' current points still add
30 to 33 mV. The worst cell outside the slices is ``rebuffer243418`` at the
band's foot (545.1, 336.7 um), 26.6 mV (3.80%) on VDD, of which 14.2 mV from
the bumps to M9 (it lies midway between two bump rows) and 9.9 mV from the
band's M5 straps to its rail.

An earlier start of this run found no report of the slice's own sign-off run
in its build folder, so it counted each slice at 0 mW: VDD read 2.90% from
the band's 179 mW alone. It was stopped before VSS, and the slice's report
was copied into the build folder for the run above.

The slices' current points
--------------------------

To see how much of the figure comes from drawing each slice's current at the
middle of its pins, a second run took the same candidate with a copy of the
slice's abstract whose M6 supply pins are cut into shapes of 5.4 um, the
pitch of the slice's own M5 straps, with the same metal (``--only ir -j 1``,
16:47 to 17:40). Each shape then has its own current point:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3215 s
         fail drop/VDD: 3.1723 % (at most 2), 22.2 mV at rebuffer243418 (545.076, 336.69)
         fail drop/VSS: 3.0831 % (at most 2), 21.6 mV at clkbuf_leaf_7__028985_ (523.314, 336.96)

The worst slice then drops 8.6 mV on VDD (u_slice7, 1.22%) and 7.5 mV on VSS
(u_slice0, 1.08%), and the worst point of the block moves to the band's
foot. That copy of the abstract is not the slice's deliverable, and the run
is a diagnosis only.

Second step: wider M9 and a bump row over the band
--------------------------------------------------

With the mesh at 10.8 um, the largest part of the top's own drop is bump to
M9, at the slices and still more at the band's foot, which lay midway between
two bump rows. Two changes followed, both in ``flow/harq_top.tcl``:

- M9 straps 3.2 um wide (``mesh_m9_width``), since M9 has no width limit and a
  bump's current leaves through the 16 um of strap under its pad. M8 stays at
  1.6 um. The M8-M9 vias become 14 x 28 cuts at the same 0.114 um pitch.
- The bump rows start half a bump pitch north (``bump_offset_y``, 21.6 um), so
  that the row at y = 336.4 um lies over the band's foot. ``make bumps``
  rewrote the sites in the sign-off configuration.

The floorplan of 17:38 passes ``check_power_grid`` on both nets, and its
placement read the same slack as before (+60.4 ps, -11.0 ps). The candidate
was made in the same way from that floorplan, and ``--only ir -j 2`` ran from
17:41 to 18:29 (48 minutes):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2873 s
         fail drop/VDD: 4.738 % (at most 2), 33.2 mV at u_slice3 (327.456, 79.604)
         fail drop/VSS: 5.5341 % (at most 2), 38.7 mV at u_slice1 (113.616, 79.22)

=============================== ========= ========= ========= =========
Join (worst slice)              VDD A     VDD C     VSS A     VSS C
=============================== ========= ========= ========= =========
Bump to M9                      8.95 mV   5.92 mV   9.07 mV   7.15 mV
M9 to M8                        0.13 mV   0.01 mV   0.03 mV   0.01 mV
M8 to M7                        0.20 mV   0.10 mV   0.05 mV   0.16 mV
M7 to M6 pins                   0.25 mV   0.31 mV   0.36 mV   0.40 mV
Bumps to M6 pins (top's grid)   1.36%     0.91%     1.36%     1.10%
M6 pins to current point        29.66 mV  26.81 mV  33.24 mV  31.01 mV
Total, reported                 5.60%     4.74%     6.11%     5.53%
Band's foot, worst cell         3.80%     2.90%     -         2.66%
=============================== ========= ========= ========= =========

A is the 10.8 um mesh, C this step. The top's grid now takes 0.91% and 1.10%
of its 2.0% up to the slices' pins, with bump to M9 (0.85% and 1.02%) the
only join over its share. The slices' current points add 27 to 31 mV, and
the band's foot is still over 2.0% (``rebuffer243418`` 20.3 mV on VDD,
``load_slew183805`` 18.6 mV on VSS): about 7 to 10 mV of it lie in the band's
M5 straps (0.12 um at 5.4 um) and rails under the densest cells, which this
work did not change because M5 carries the foot's pin escapes. The rebuilt
drops of C are within 1 to 9% of the reported ones.

Power that the drop rests on
----------------------------

The block's 1,035.2 mW is 178.4 mW in the top's own cells and 8 x 107.1 mW in
the slices:

- The top's cells take their activity from the top testbench's workload run
  (``+test=workload``) on the final netlist, at 0.74 ns, over the whole run
  of 9,246 cycles. The top's configuration gives no window, so the reset and
  the configuration before the sustained part (1,560 to 7,139 ns, where the
  workload measures 109.1 LLRs a cycle) count too.
- Each slice counts with the 107.1 mW of its own sign-off run, which takes
  its activity from the slice testbench's workload run. Of that, 79.0 mW are
  the SRAMs: the kit's SRAM Liberty, with its own power groups (3.6 mW of
  internal power for each 256x128 at 1.35 GHz), gives 56.8 mW, and the
  stated figures in ``[power.macro_mw]`` of the slice's limits (2.4, 0.9 and
  0.9 mW, 22.2 mW a slice) are added to it. The plan's copy of the SRAM
  Liberty without power groups is not made, so the requirement's SRAM power
  is not what the analysis takes: with the stated figures alone a slice
  would draw 50.3 mW, and the block 580 mW instead of 1,035 mW.

What failed or went unchecked
-----------------------------

- The candidates ran only the ir group (with the layout export, parasitics,
  activity and power that it needs). Their DRC, LVS and grid checks were not
  run: the new mesh's vias keep the cut pitches that passed before, and the
  3.2 um M9 straps of the second step have not been through the kit's deck.
- The candidates keep the routed M7 straps. The new floorplans make some of
  the band's M7 straps up to 3.5 um longer at their ends, and 232 M7-M8 vias
  that would land there are missing from the candidates. Only a routed top
  from the new floorplan settles both.
- The rebuilt drops of both candidates fall 1 to 9% under the reported ones
  (within 3% before), so their join figures carry that error, most likely in
  bump to M9, where the script takes every node under a feed box at the
  supply.
- The band's foot stays over 2.0% (2.90% and 2.66%); its M5 straps and rails
  were not changed.
- The analysis draws each slice's current at the middle of its M6 pins. With
  the slice's pins cut into 5.4 um shapes (a diagnosis, not the slice's
  abstract) the slices drop 1.1 to 1.2%, and what remains above 2.0% is the
  band's foot. The pending row states both.
- The SRAM power that the drop rests on is not the requirement's (above), and
  the top's activity is taken over its whole workload run, not the sustained
  window. Both stand in ``signoff/pending``.
