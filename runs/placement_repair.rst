Timing repair at placement
==========================

Placement now ends with a timing repair on the legal placement, with the
wire values that the routes will have, and the flow's constraints no longer
time the scan paths at the core clock. The run of 16:16 in the table of runs
(``make ci-flow``, both levels in 6 to 8 minutes) gave:

======================================= ================== ====================
Figure                                  harq_slice         harq_top
======================================= ================== ====================
Setup WNS / TNS                         +41.5 ps / 0       -366.6 ps / -13.0 ns
Failing endpoints                       0                  100
Hold WNS, ideal clocks, unrepaired      -15.3 ps           +12.4 ps
Cells placed (taps apart)               49,686             112,290
of which buffers                        1,651              36,043
SLVT share                              18.6%              10.1%
Utilization with repair                 62.6%              72.5%
Slew limit misses                       0                  58
======================================= ================== ====================

Steps
-----

- The scan paths are timed in shift alone at sign-off. The flow reads the
  constraints with no mode, and now leaves out only the setup of paths from
  ``scan_en`` and ``scan_in``, to ``scan_out``, and at the top through the
  slices' ``scan_out`` pins into the band's part of each chain, so that
  repair still pads their hold. The slice's timing views keep these ports'
  setup (``SCAN_SETUP``), which the top then times. Before, the ports cost
  -33 ps in the slice and -367 ps at the top; in the run of 16:00, without
  the exception through ``scan_out``, the link from ``u_slice0/scan_out[3]``
  to the band missed by 516 ps. Synthesis refused the first form of that
  exception, ``-from`` the slice pins (SDC-002, no path starts at the output
  of a register), and takes ``-through``.
- ``repair_timing -setup -setup_margin 10`` follows ``repair_design``; the
  margin of 10 ps is set in each level's settings. A second ``repair_design``
  after it mends the slews that the setup repair's downsizing left: 463 pins
  of the top missed the 320 ps limit in the run of 15:36, 58 in that of
  16:16.
- The top's estimates take the values of M5 to M7 (12 to 19 ohm per um).
  The slice keeps the platform's mean values. Holding the top's 5,913 nets
  to and from the slices to M4 to M7 (``set_net_routing``, run of 15:36)
  left the global route with tracks over capacity (Global route of both
  levels), so the flow does not hold them.

Repair on the legal placement
-----------------------------

The first run with ``repair_timing`` before legalization reached +49 ps on
the top's global placement, and -372.8 ps after ``detailed_placement``,
which moved cells up to 235 um. A link from the dispatcher's register to
``u_slice1/cb_data[246]`` ran band, channel, band, channel through nine
buffers, a BUFx2 driving 83 fF over 310 um:

.. code-block:: text

   rebuffer19549 BUFx2   at 214.5 335.9   band
   rebuffer19567 BUFx2   at  76.0 166.3   channel   355.04 ps
   load_slew35762 BUFx10 at 212.1 334.5   band      185.09 ps
   rebuffer32380 BUFx2   at  62.2 166.3   channel   161.18 ps

Repair had put these buffers on the straight line over the slices, where
there are no rows. The same repair on the legalized placement, in a scratch
session, left every buffer in place (largest move 0.0 um) and reached
+50.5 ps. The placement stage now legalizes first and repairs after, and
the timing-driven placement keeps none of its own buffers
(``-keep_resize_below_overflow 0``), for the same reason: with them, on the
RTL with the column links, a link to ``u_slice0/pf_data[34]`` passed 13
buffers that alternate between band and channel, and the top reached only
-254.7 ps.

============================================= ============ ============ =========
Top placement (RTL)                           WNS ps       TNS ns       Ends
============================================= ============ ============ =========
Without repair, old outline (10:13)           -385.0       -100.8       -
Repair before legalizing (10:13)              -372.8       -11.6        112
Repair after legalizing (10:13)               -87.1        -1.57        70
Band region for all netlist cells (10:13)     -450.2       -81.4        1,001
Column links, placer's buffers kept (15:36)   -254.7       -4.57        64
Column links, no placer buffers (15:36)       -71.9        -1.85        129
============================================= ============ ============ =========

All rows but the first are on the new outline (Outlines at the start
utilization); the last two had links held to M4 to M7. The band region (an
inclusive region over the band for every cell of the
netlist, repair's buffers free) was tried because the floorplan check finds
logic cells of the top in the channel between the slice rows. It cost
360 ps, so the flow has no region for the band.

Column link fences
------------------

At 16:16 the top's misses were ``g_column[0].u_cb_link`` to
``u_slice0/cb_data`` (65 ends, -366.6 ps at worst) and
``u_io_regs.g_column[0].read_data`` to ``u_slice0/pf_data`` (17 ends).
Column 0's link registers stood about 150 um east of their pins (median
x 238 um against pins from 23 to 173 um), and column 3's copy of the R pin
register about 140 um west of its ``pf_`` pins: the placer draws them
towards the band's centre, where their inputs come from.

The flow now fences each column's pin registers, 1,546 cells, in a strip 48
rows (12.96 um) tall at the band's foot, from 5.4 to 162.0 um past the
north slice's west edge, over its ``cb_`` and ``pf_`` pins
(``flow/link_regions.tcl``, settings in ``flow/harq_top.tcl``). An earlier
trial with a fence over the whole band above each column left the rest of
the top 13,385 um2 for 12,750 um2 of cells and stopped with GPL-0302. Each
strip is 28% full with its registers; repair buffers join no fence.

The first run with the fences (18:05) ended at -689.6 ps, and repair was
taken back as worse than it began. All misses were column 0's, and a link
to ``u_slice1/cb_data[330]`` passed 17 buffers that alternated between the
band (y 323 to 329 um) and the channel between the slice rows (y 163 to
167 um), from x 13 to 188 um. Column 0's band above its strip held 1% of
its area in cells, against 28 to 30% over columns 1 and 2: the legalizer
took the density screen over the free span (25%) for a hard blockage, so
no buffer could stand there. The screen now serves the global placer only
and is taken off before legalization. At 18:35 the top reached -48.2 ps,
with three ends left, both in RTL:

- ``u_softbuf_engine.u_forward.read_pointer`` to ``ready_seen`` and to
  ``u_io_regs.sbr_rready`` (-48.2 ps): the third tag of the read FIFO came
  straight from the 256-entry array, 17 levels. A register now holds it
  (commit b2371a3; -45.6 ps at 18:39, the ingress path left).
- ``u_io_regs.u_ingress.out_data[105]`` to the ingress parser's output
  valid (-45.6 ps): e mod 3 for Qm 6 through a chain of eleven adder cells.
  Written as a tree of additions, synthesis gave the same netlist, so the
  digits are reduced in a tree of residue tables (commit bccadb8).

At 18:58 (``make ci-flow``) both levels meet setup at placement:

.. code-block:: text

   harq_slice  worst slack max 52.80   tns max 0.00   worst slack min -11.21
   harq_top    worst slack max 6.19    tns max 0.00   worst slack min 13.94
   harq_top    Design area 270099 um^2 72% utilization.

The floorplan check still fails ``band_logic`` (108 logic cells of the top in
the channel between the slice rows, next to the south row's pins) and
``chain_length`` (834 top flops after 2,598 of a slice in one chain,
against 3,000), both in ``signoff/pending``.

The slice meets setup at placement. Its hold misses are the SRAM inputs,
which the clock tree stage repairs (Clock tree of both levels).
