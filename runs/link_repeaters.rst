Repeaters on the top's long links
=================================

The first routed top missed setup by 193 ps on its long links, and the run
with register stages on those links (run record "Register stages on the top's
slice links") came out worse. We read the global route of 04:25 (-223.1 ps
after repair) with the router's own breakdown of each failing register
(``report_failing_paths``), which splits a path into launch, logic, buffers
and wire and gives what the best repeated wire would take:

.. code-block:: text

   slack   skew  logic  buffers  wire  best wire  buffers  distance  register
   -223.1  104.3  18.3   508.9   63.3    190.6       25    583 um   u_cb_dispatcher.idle_seen
   -191.7  -67.1  52.3   542.5  171.1    151.2       11    454 um   g_column[3].u_cb_link.cb_data
   -157.3   99.2  18.1   461.2   79.9    157.0       22    484 um   u_softbuf_engine.phase_seen
   -149.6  104.5   0.0   489.9   87.7    153.1       17    471 um   u_softbuf_engine.g_gather[7]...pipe_data

62 of the 63 failing registers would meet with the best wire. The repair at
placement, after the clock tree and on the global routes leaves runs of 10
to 30 small buffers (BUFx2 to BUFx6f, 20 to 40 ps each) along a link; their
buffers took 265 ps on the average failing path against 98 ps for the best
wire. Removing all repair buffers and repairing again gave the same kind of
runs (-324.2 ps).

The fix (``flow/link_repeaters.tcl``, settings in ``flow/harq_top_route.tcl``)
runs after the repair on the global routes. On each path that misses, every
run of single-load buffers between two other cells (or a buffer that
branches) whose ends lie over 100 um apart loses its buffers and gets one
BUFx12f every 100 um on the line between its ends, moved off the slices into
the nearest rows; then one more repair. Trials on the global route of 04:25:

=========================================== =========== ==========
Trial                                       Setup WNS   TNS
=========================================== =========== ==========
As routed (after the flow's repair)         -223.1 ps   -31.6 ns
Single-load runs only, 150 um, + repair     -148.7 ps   -23.7 ns
Single-load runs only, 100 um, + repair     -151.6 ps   -18.3 ns
Runs up to a branch, 100 um, + repair       -95.3 ps    -10.3 ns
Same, new nets held to M5-M7                -100.8 ps   -6.1 ns
=========================================== =========== ==========

In the flow, the repeaters need a route without overflow to start from: on
the first repair's incremental route, which still overflowed, they left
44,673 tracks of overflow and -589 ps (run of 08:55). Routed with every net
again after them, the repair then ended at -324 ps (run of 09:20): a full
route gives every net a new path after the repair has sized for the old
ones. Routed incrementally from a clean route, as in the trials, the global
route ends at -142.1 ps with a TNS of 22.5 ns, hold +4.2 ps and 4 congested
gcell edges (run of 09:32), against -223.1 ps and 31.6 ns before.

What remains at that global route (791 failing ends) is led by the column
links' own ready loop (``g_column[].u_cb_link.in_ready``, -142 ps), the
slices' status and ``wb_`` outputs into the band (-138 and -130 ps), the
parser's output to the far columns (-116 ps) and two paths of logic in the
band (``u_ingress_parser.u_output.out_valid``, ``u_softbuf_engine.u_forward.third_tag``,
about 500 ps of logic each).

Detailed route
--------------

With the repeaters the detailed route reached -103.5 ps (TNS 12.6 ns), against
-193.0 ps without them, but stopped itself at 78,994 violations (run of
10:25), 56,078 of them between y = 330 and 340 um: 832 of the 1,110 repeaters
sit in a 20 um stripe at the band's foot (318 on the link strips' rows, 514
moved off the north slices 20 um into the band). Moved only to the band's
first rows, they left 81,553 (run of 09:32); left out over the slices, the
global route read -289.2 ps. The step is off in ``flow/harq_top_route.tcl``
until the repeaters can be spread over the band, where rows are free.
