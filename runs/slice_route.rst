Slice from global route to GDS
==============================

``make slice-final`` takes the slice from its global route to a routed,
filled and extracted layout, its GDS, its LEF and Liberty views for the top
and a picture of it. Each stage reads the database of the one before and
writes its own:

====================== ============================ ==================================================
Stage                  Script                       Writes
====================== ============================ ==================================================
Detailed route         ``flow/detail_route.tcl``    ``route.odb``, ``route.def``, ``route.spef``
Final fixes            ``flow/final_fixes.tcl``     ``fixes.odb``
Fillers                ``flow/fill.tcl``            ``fill.odb``, ``fill.def``
Final report           ``flow/finish.tcl``          ``final.odb``, ``final.def``, ``final.v``,
                                                    ``final_ss.spef``, ``final_tt.spef``,
                                                    ``final_ff.spef``
GDS                    ``flow/gds.py``              ``final.gds``
Views                  ``flow/final_views.tcl``     ``abstract_final/harq_slice.lef``,
                                                    ``harq_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
====================== ============================ ==================================================

- Detailed routing starts only when the last congestion table of the global
  route shows no track over capacity. It routes M2 to M6, then checks
  antennas (the platform's LEF has no antenna rules, so the check finds
  nothing and no repair runs).
- The final fixes work on the routed database: buffers on the input ports,
  hold buffers by pin, and SLVT swaps where setup fell short, each followed
  by an incremental route and a new extraction.
- Fillers are ``FILLER`` and ``FILLERxp5`` of both threshold flavours, with
  no decap cells, since these have M1 shapes that could meet routed pin wires.
- The final report extracts with OpenRCX and the platform's rules
  (``rcx_patterns.rules``). The platform has one set of rules, so the three
  SPEF files hold the same extraction. Each is read with
  ``read_spef -corner``, and setup and hold are reported at SS and FF. The
  netlist leaves out the fillers.
- The views are written one corner to a session, from ``final.odb`` and that
  corner's SPEF, with ``PORT_DRIVER`` empty, as for the views of placement
  and the clock tree.

The run
-------

The run of 19:44: ``make BUILD=build/r3 slice-final`` from an empty build
folder, on the RTL of the placement run of 18:05 and the flow as in this
tree, 8 threads. It ran partly beside the last checks of a sign-off run, so
its times are high by a little. It gave the same final DEF and GDS as an
earlier run of the same flow (byte for byte).

=================== ========= ============================================================
Stage               Wall      Notes
=================== ========= ============================================================
Synthesis           44 s
Floorplan           1 s
Placement           43 s
Clock tree          63 s
Global route        75 s      no overflow at the end, 22.7% of the tracks used
Detailed route      38 s      0 router violations
Final fixes         34 s      408 input buffers, 23 hold buffers, 5 SLVT swaps
Fillers             7 s       354,314 fillers
Final report        9 s
GDS                 12 s      187 cells
Views, SS/FF/TT     3/12/9 s
Picture             15 s
All                 375 s
=================== ========= ============================================================

Timing through the stages, from each stage's own reports (hold at FF, setup
at SS; no hold miss at SS from the detailed route on):

=================== ============ ============ ============ ============ ===========
Stage               Setup WNS    Setup TNS    Hold WNS     Hold TNS     Hold ends
=================== ============ ============ ============ ============ ===========
Global route        -3.58 ps     -0.006 ns    -20.34 ps    -            90
Detailed route      +10.17 ps    0            -18.63 ps    -            114
Final fixes         +2.72 ps     0            -16.84 ps    -1.54 ns     169
Final report        +1.75 ps     0            -17.80 ps    -1.71 ns     175
=================== ============ ============ ============ ============ ===========

The first two rows count port delays from the reference register that the
constraints chose before any extraction, as the earlier stages do. From the
final fixes on, the constraints are read after the parasitics, as sign-off
reads them (see below), which moves hold at FF by about 10 ps.

Other figures of the final report: 20,417 um2 of cells and SRAMs, 65%
utilization with taps (sign-off counts 8,386 um2 of standard cells); 523,136 um of signal wire (M2 12%, M3 to M6
20 to 22% each); no slew, capacitance or fanout violation; no unconstrained
endpoint; no antenna violation; setup at FF +91.99 ps and hold at SS
+13.33 ps.

.. image:: harq_slice_route.png

SRAM pin access
---------------

The first detailed route stopped at 295 violations after eight rounds
("the count no longer falls"), all on M4 at x = 180.16 to 180.22 um, on the
pins of ``u_wb.u_even``, the mirrored write-back SRAM: 112 spacing, 90
end-of-line, 45 corner spacing and 43 end-of-line keep-out markers, each
between a signal net and VDD or VSS.

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_011426_ net:VDD
   	bbox = (180.1600, 121.7040) - (180.1810, 121.7280) on Layer M4

The SRAM pins are 24 nm wide on M4 and end 24 nm from the SRAM's own M4
supply stripes. An M5 track runs through the pin column of ``u_wb.u_even``
(x = 180.204 um), so the router dropped vias onto the pins, and a via's M4
enclosure (46 nm) sticks out 3 nm past the pin toward the stripe. The
facing SRAM ``u_wb.u_odd`` has its pins on the same tracks, so the router
could not enter both pins of a pair on M4. The other SRAMs have no M5 track
inside their pin columns. ``-spread_off_track`` left the same 295.

``detail_route.tcl`` now puts an M5 obstruction over each SRAM's pin column
(the pins' extent plus 40 nm), so that the router enters every pin on M4
from the channel. The route then closed with no violation, and sign-off's
routing check passed on it. The obstructions stay in the database, are not
streamed to the GDS, and also hold for the final fixes' routes. Moving the
write-back SRAMs by a track in the floorplan would also serve.

Hold on the staging SRAM inputs
-------------------------------

Every hold miss is on a path from ``pf_data`` or ``pf_valid`` straight into
a staging SRAM (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``), at FF. The
constraints give these inputs 450 ps of the cycle at most and 0 ps at least,
counted from the registers' mean clock arrival, and the SRAM asks 55 ps of
hold with its derate. At FF a path therefore needs about 63 ps plus the
SRAM's clock offset, and at SS it may take about 160 ps less that offset.
A buffer costs about twice its FF delay at SS, so many of these paths have
no delay that meets both. An example from the detailed route:

.. code-block:: text

   fast:  0.00  121.42 v input external delay
          2.93  124.35 v pf_data[104] (in)
         18.14  142.49 v _048829_/Y (AO32x2_ASAP7_75t_SL)
         29.53  172.02 v hold15833/Y (BUFx4_ASAP7_75t_L)
                190.96   data required time      -18.63 slack (VIOLATED)
   slow: 450.00  681.82 v input external delay
         60.70  749.43 v _048829_/Y (AO32x2_ASAP7_75t_SL)
         60.10  809.53 v hold15833/Y (BUFx4_ASAP7_75t_L)
                845.88   data required time      +36.01 slack (MET)

We tried, each on the same routed slice:

=============================================== ============ ============ ===========
Repair after the detailed route                 Setup WNS    Hold WNS     Hold ends
=============================================== ============ ============ ===========
None                                            +10.17 ps    -18.63 ps    114
``repair_timing -hold`` on the routes           -3.62 ps     -16.60 ps    -
The router's own repair on extracted wires      +0.01 ps     -16.52 ps    42
``repair_timing -hold``, setup may break        -30.29 ps    -4.23 ps     -
One buffer by pin a round (final fixes)         +3.59 ps     -8.02 ps     87
The same, staging SRAM clocks 20 ps early       +3.11 ps     -25.38 ps    176
=============================================== ============ ============ ===========

These rows count from the reference register chosen before extraction. The
last row rebuilt the tree with ``sram_clock_offsets`` of the staging SRAMs at
-20 ps in a scratch copy, which made hold worse, so the offset stays at 0.
The row before it is the first form of the final fixes: in each round it puts a buffer in
front of one input pin of each missing path, the pin nearest the endpoint
that has 30 ps of setup slack to give, then routes and extracts again.
Later it also had to keep to pins from which the path runs to its endpoint
alone: where two buffers of one round met on a path, setup fell to -9 ps.

Sign-off then read hold at FF 11.7 ps worse than the flow on the same
layout (-19.70 ps against -8.02 ps). Sign-off reads the constraints after
its extraction, one corner to a session, so the input delays count from the
register nearest the mean arrival of that corner. The flow read the
constraints before any parasitics, and the reference register it chose
stood 10.8 ps after the FF mean once the wires were extracted. With the
parasitics read first, the flow reads -17.78 ps on that layout (176 ends,
as sign-off), and the final fixes aim at that. The rest of the difference
is the reference register of each corner alone.

With the buffers that sign-off asks for on 408 input ports (next section)
and the right reference, the final fixes now take hold from -24.90 ps to
-16.84 ps and leave 169 ends, with setup at +2.72 ps. Hold of these inputs
cannot be closed in the slice's layout alone. It needs either a minimum
input delay on ``pf_data`` and ``pf_valid`` that the top guarantees (its
broadcast wire is about 650 um long), or a register between the pins and
the staging SRAMs, which the plan rules out for the first four groups. Both
are changes of the constraints or of the design, outside this stage.

Sign-off
--------

First run, on the layout of 18:46 (the detailed route and the first form of
the final fixes; 57 minutes with ``-j 4``)::

   SIGNOFF FAIL harq_slice (not signed off): 21 passed; failed: power, ir,
   parasitics, slack, electrical, record; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults

- ``slack``: hold at FF -19.70 ps, 176 of 22,014 ends, 2.055 ns in all; at
  TT -8.74 ps, 59 ends. Both modes alike. Setup +19.05 ps.
- ``electrical``: ``port_buffers``, 408 input ports (294 ``cb_data``, 111
  ``pf_data``, ``cb_last``, ``cb_valid``, ``wb_ready``) meet logic with no
  buffer. The final fixes now put one on each, amid its loads. Placed at the
  pin, the buffers drove the whole wire from the north edge and setup fell
  to -58 ps.
- ``parasitics``, ``power`` and ``ir``: the scan stitch names its output
  buffers ``scan_out_buffer[0]`` to ``[3]``, brackets that mark no bus bit.
  The netlist and the SPEF spell them differently ("instance
  scan_out_buffer\[0\]:Y not found"), so 8 nets lost their parasitics and
  the power run stopped. The stitch now names them ``scan_out_buffer_0``
  to ``_3`` (see "Static IR drop at the SRAM rail ends" below).
- ``record``: ``runs/signoff.csv`` has no row for the slice; it is written
  by a run with ``--record``, which this run was not.
- Passed, among others: lvs, drc (68 of 336 windows; 36,931 markers in
  the 12 rules that stock blocks break too), routing, placement, grid,
  macros, clocks, corners, equiv, gatesim, mutants. ``lock`` was not
  applicable in this run only, for want of the locked limits beside the
  working copy.

Second run, on the layout of 19:44 (the flow as in this tree; 50 minutes
with ``-j 4``)::

   SIGNOFF FAIL harq_slice (not signed off): 25 passed; failed: ir, slack,
   record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- ``slack``: hold at FF -18.80 ps, 176 ends, 1.919 ns in all, every one a
  ``pf_data`` or ``pf_valid`` input of a staging SRAM (worst ``pf_valid`` to
  ``u_stage.g_sram[3]`` ``addr_in[4]``); at TT -7.94 ps, 55 ends. Both modes
  alike. Setup +4.49 ps. The flow's own report read -17.80 ps and +1.75 ps.
- ``ir``: static drop 1.01% on VDD (7.07 mV at ``sram_clock_delay15374``,
  181.4, 153.1 um) and 1.10% on VSS (7.73 mV at ``sram_clock_delay15391``,
  129.9, 154.4 um), against the slice's share of 1.0%, at 106.6 mW. Both
  peaks lie by the north edge over the staging and write-back SRAMs, fed
  only from the 29 M6 pin shapes of each net. The grid is the floorplan's,
  and this stage does not change it.
- ``record``: as in the first run.
- ``electrical``, ``parasitics`` and ``power`` now pass, and so do lock,
  lvs, drc (68 of 336 windows; 38,130 markers in the 12 stock rules),
  routing, placement, grid, macros, clocks, corners, sdc, equiv, gatesim,
  bench, coverage and mutants.

Static IR drop at the SRAM rail ends
------------------------------------

The second sign-off run failed ``ir`` by a little, and its voltage map shows
where. Along the top rows of each north channel the drop is about 2 mV at
the last regular M5 pair and climbs to 7 mV or more at the end of the rail,
where the SRAM's halo cuts it:

.. code-block:: text

   VSS, row at y = 154.44 um, channel between u_stage.g_sram[0] and [1]
     x (um)      118  120  122  124  126  127  128  129  130
     drop (mV)   1.6  1.3  1.8  2.1  2.6  4.3  5.9  7.1  7.7

The regular pairs stand every 5.4 um from the core's west edge, so they
fall where the pitch puts them in the 14.04 um channels between the staging
and write-back SRAMs. The east end of the first channel had 4.4 um of rail
past its last pair (x = 126.1 to 130.5 um) and the west end of the write-back
channel 4.5 um (180.7 to 185.2 um). The SRAM clock buffers and the leaf
buffers of the tree sit at those ends, by the SRAM clock pins, and drew
their current through M1 and M2 alone.

``slice_power.tcl`` now adds a strap pair 1.08 um inside each halo edge of a
staging or write-back SRAM that faces rows, unless a regular pair already
lies within 1 um. The pairs are ordinary M5 straps of the core grid, one per
position (``-number_of_straps 1``), so they run the core's height and are
cut by the SRAM keep-outs like the regular ones. Seven pairs are added, their
VSS straps centred at x = 106.18, 118.66, 129.17, 150.58, 161.04, 181.87
and 192.38 um. No pin or
macro moves.

Every change of the grid changes the routing estimate of the global
placement, and from there on the whole layout differs. We built four grids,
each with ``make BUILD=build/NAME slice-final`` on 8 threads, and checked
the drop of some with OpenROAD's ``analyze_power_grid`` on the final DEF and
TT parasitics, at a uniform activity of 0.2, before sign-off. That estimate
gave 1.03% and 1.08% on the 19:44 layout, against sign-off's 1.01% and
1.10%.

================================ ============ ============ ============ ============
Grid (build)                     VDD drop     VSS drop     Setup, SS    Hold, FF
================================ ============ ============ ============ ============
Regular pairs only (19:44)       1.01%        1.10%        +1.75 ps     -17.80 ps
Every SRAM, 0.54 um (``ir1``)    0.41%        0.42%        -35.82 ps    -22.13 ps
Every SRAM, 1.08 um (``v2``)     -            -            -32.65 ps    -26.40 ps
North SRAMs, 0.54 um (``v3``)    0.86% (est.) 0.88% (est.) -9.93 ps     -33.01 ps
North SRAMs, 1.08 um (``v4``)    0.66%        0.65%        -8.97 ps     -19.33 ps
================================ ============ ============ ============ ============

Drops are sign-off's where given, at 106.7 mW for ``v4`` and 106.95 mW for
``ir1``; (est.) marks the estimate. Setup and hold are from each
build's final report. Strapping the banks' ends too halved the drop again,
but those straps also run up through the north channels, where nearly every
failing setup path ends: ``pf_data`` or ``pf_valid`` into a staging SRAM,
as in the hold misses above. Which grid times best is otherwise a matter of
how the placement falls. This tree keeps the north SRAMs alone (``v4``).
Its peaks are now 4.64 mV on VDD and 4.52 mV on VSS, at
``clkbuf_leaf_62_clk`` (73.3, 55.9 um), at the end of a rail beside bank 2,
which keeps no pair of its own. The sign-off run of ``ir1`` (``--only
ir,power,grid,drc,lvs``, 29 minutes) passed grid, drc, lvs and power as
well.

Sign-off of ``v4`` (``--only ir,power,grid,drc,lvs,parasitics -j 4``, 31
minutes, from 21:45)::

   SIGNOFF FAIL harq_slice (not signed off): 5 passed; failed: ir; not run:
   lock, design, bench, ... record

- ``ir`` fails only on its pending row, which has nothing under it any more
  and must be removed from ``signoff/pending``.
- ``grid``, ``drc`` (68 of 336 windows; 39,065 markers in the 12 stock
  rules), ``lvs``, ``power`` and ``parasitics`` pass.
- The flow's final report reads setup at SS -8.97 ps on 6 ends, every one
  ``pf_data`` or ``pf_valid`` into a staging SRAM, and hold at FF -19.33 ps
  on 165 ends of the same kind. Timing was not part of this sign-off run.

The scan stitch now names its output buffers ``scan_out_buffer_0`` to
``_3`` itself, and the final fixes no longer rename them. With that change
alone (build ``scan1``) the placed, clock tree, global and detailed route
DEF are those of the 19:44 run apart from the four names, and the final DEF,
the final netlist and the GDS are the same byte for byte. ``make ci-flow``
passed with the ``v4`` grid and the new names at both levels.

What is left out
----------------

None of the platform's SRAMs has a layout: fakeram_256x128, fakeram7_256x34
and fakeregfile_128x64 ship LEF, Liberty and a model, and no GDS. All 13
SRAMs of the slice therefore stand in the GDS as empty cells (``gds.py``
allows empty cells that match ``fake.*``). The GDS holds no SRAM shape,
pin or supply stripe. Sign-off's DRC and LVS take them as black boxes with
their LEF pins, so nothing inside an SRAM outline is checked, nor the
spacing of the slice's wires to the SRAMs' own metal beyond what the LEF
states, and the GDS cannot go to a mask shop as it is. Timing through the
SRAMs rests on their typical-only views and is an estimate.

The detailed route stage still reads the constraints before its extraction,
so its hold figure is optimistic by about 10 ps at FF, as in the table
above. Setup and hold at TT are not in the flow's reports.

Routed slice on the flow as committed
-------------------------------------

The run of 22:38 (``make BUILD=build/run-2240 slice-final``, 8 threads, 5 min
50 s) built the slice with the strap pairs and the incremental route after
the global route's repair: 0 router violations, GDS written. The flow's
final report read -8.0 ps of setup at SS and -15.5 ps of hold at FF.
Sign-off's slack group on it (``--only slack,electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   fail setup/func/SS: -0.004832 ns, pf_data[96] to u_stage.g_sram[2].u_sram.u_macro/wd_in[28]; 5 of 22014 endpoints miss
   fail hold/func/FF: -0.015867 ns, pf_valid to u_stage.g_sram[0].u_sram.u_macro/addr_in[5]; 103 of 22014 endpoints miss
   fail hold/func/TT: -0.006473 ns, pf_valid to u_stage.g_sram[0].u_sram.u_macro/addr_in[5]; 5 of 22014 endpoints miss

A minimum input delay of 40 ps on ``pf_valid`` and ``pf_data`` (the top's
wire from its R register copies is far longer) was tried on the same flow:
the detailed route then ended with 81 violations over
``u_stage.g_sram[1]`` after 7 rounds, at 4 and at 8 threads, so that budget
is not in the constraints.

