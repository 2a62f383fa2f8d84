Global route of both levels
===========================

``make route`` routes each level globally from its clock tree
(``flow/global_route.tcl``), on M2 to M6 in the slice and M2 to M7 at the
top, with the router's own capacity. It times the routes (parasitics
estimated from them, both corners), repairs setup and hold on them with the
margins of the clock tree stage, legalizes and routes again. At the top,
``flow/top_egress_west.tcl`` then moves the 1,056 egress pins to the free span
at the west end, in bit order and at their pitch, as the ECO does, and routes
the whole top again; that layout is not kept.

The run of 16:16 in the table of runs (RTL of 195a00c, the flow as in this
tree):

======================================= =================== =====================
Figure                                  harq_slice          harq_top
======================================= =================== =====================
Overflow, first route                   0                   0
Overflow, after the repair              0                   0
Overflow, egress pins at the west end   -                   0
Track use, all layers                   23.8%               16.5% (20.5% with
                                                            egress west)
Setup WNS / TNS, first route            -56.7 ps / -2.35 ns -458.3 ps / -43.3 ns
Setup WNS / TNS after the repair        -7.4 ps / -0.02 ns  -346.5 ps / -15.9 ns
Hold WNS after the repair, SS and FF    -13.5 ps (62 ends)  -12.7 ps (17 ends)
======================================= =================== =====================

The band's height
-----------------

The design review sized the band for about 2,900 horizontal wires at its
busiest cut once the ECO routes egress west. We counted, from the route
guides, the nets that cross each vertical line through the band
(322.92 to 433.08 um) on a horizontal layer, every 5.7 um:

========================= =========== ======= ======= ======= ============
Egress pins               Busiest cut M2      M4      M6      All nets
========================= =========== ======= ======= ======= ============
East end (base)           513.0 um    634     1,163   755     2,552
West end (ECO)            513.0 um    1,069   1,509   988     3,566
Tracks in 110.16 um                   2,825   2,295   1,721   6,841
========================= =========== ======= ======= ======= ============

With egress at the west end the busiest cut takes 66% of the M4 tracks,
57% of M6 and 38% of M2, and the route ends with no overflow. The trial is
harder than the ECO: the egress nets start from the buffers that the base
layout placed for the east pins, so most of them cross the whole band
instead of the half between ``egress_packer`` and the west end. The band of
110.16 um holds both pin positions.

Maps
----

``harq_top_congestion.png`` and ``harq_top_egress_west_congestion.png``
show the share of the tracks that the routes take in each gcell (0.57 um),
the busier direction of the two, from dark blue (empty) through green (half)
and yellow to red (full); white is over the tracks. The capacity is the
layers' nominal tracks, with no deduction for supply straps or obstructions,
so the pin field and the slices' edges read over 100% (136 to 170%) while the
router, which knows both, reports no overflow. The band's west half fills
once egress moves there; the channel between the slice rows carries the
south row's links. ``harq_slice_congestion.png`` shows the slice: the bank
pin channels and the logic between the SRAM rows are busiest.

.. image:: harq_top_egress_west_congestion.png

Overflow on the way
-------------------

In the run of 15:36, with the links to the slices held to M4 to M7, the top
ended with 5 tracks over (2 before the repair) and the egress trial with 4.
Each was a net of two repair buffers, one in the band and one in the channel
below, a fraction of a um apart in x: the route crossed the slice on M7 and
took its short horizontal step inside the slice's outline, where no
horizontal layer is free. Running all 100 rounds of the router changed
nothing. Without the layer hold (run of 16:00) the repair's route still had
3 such tracks; the run of 16:16 had none. These few nets are a hazard of
repair buffers placed in the band right above one in the channel, and are
not yet kept out by the flow.

Timing on the routes
--------------------

Placement's estimate was optimistic at both levels. In the slice the first
route cost 56.7 ps on the paths from ``pf_data`` and ``pf_valid`` into the
staging SRAMs; the repair got back to -7.4 ps (7 ends, all from those
inputs) and hold to -13.5 ps on 62 staging SRAM inputs.

At the top most of the loss is at the drivers of nets that end at a slice
pin. In a scratch session on the routed top of 16:00, one such net (1.71 um
of M5, 0.17 fF of wire) was timed both ways:

.. code-block:: text

   placement estimate:  5.14  28.08   69.65  885.87 v load_slew209557/Y (BUFx2_ASAP7_75t_SL)
   global routes:       5.15  59.10  392.72 1326.24 v load_slew209557/Y (BUFx2_ASAP7_75t_SL)

The same buffer, load and wire read 5.6 times slower on the global routes.
The cause is not found; extraction after detailed routing will show whether
the delay is real. Apart from these, the top's tree spreads its registers
over 201 ps (Clock tree of both levels), which the paths between band
registers feel.

Detailed routing
----------------

Not started. The router rates the tightest gcells of the slice at 123% of
what detailed routing can fill (6.6% of the die over 100%), and those of the
top at 185% (18.2%), and timing is not nearly met at the top.

Incremental route after the repair
----------------------------------

Until the run of 20:45 the stage routed every net a second time after its
repair, so each net got a new path that the repair had not seen: the top
went from -370.1 ps after the first route to -404.8 ps after its repair.
The repair now runs inside an incremental session, and only the nets that
it and the legalization touch are routed again (run of 21:15, the clock
trees of 20:45):

======================================= =================== =====================
Figure                                  harq_slice          harq_top
======================================= =================== =====================
Setup WNS / TNS, first route            -24.0 ps / -0.39 ns -417.5 ps / -295.6 ns
Setup WNS / TNS after the repair        +1.3 ps / 0         -194.5 ps / -44.3 ns
Hold WNS after the repair, SS and FF    -21.5 ps            +3.9 ps
Overflow after the repair               0                   1 (2 after the first)
======================================= =================== =====================

The top's overflow in both runs of 20:45 and 21:15 is the hazard above: a
gcell edge with no free track inside a north-row slice's outline (near
x 544 um, y 192 um), where a repair net steps sideways. The router's
detailed stage has to find its way there, and the top's detailed routing has
not been run.

