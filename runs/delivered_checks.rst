Checks of the delivered views and netlists
==========================================

Three of the project's checks read less than what is delivered. The hand-off
Liberty was written with the scan ports' setup declared false, the scan shift
and SLVT checks read only the placed netlists, and the pending check matched
a miss to its row by key alone. The runs below are on the tree of this record,
on 26 December, on a new machine with an empty build folder. ``make THREADS=8
slice-final top-final`` rebuilt both levels from 00:24 to 00:55 with the same
figures as the runs of 04:34 (slice) and 12:26 (top) on 25 December. The top's
final report reads +11.65 ps setup at SS and +7.46 ps hold at FF, and
``runs/harq_top_route.png`` and ``runs/harq_slice_route.png`` came out byte for
byte the same.

Scan arcs of the hand-off Liberty
---------------------------------

The top's constraints, read with no mode, declare setup false from
``scan_en`` and ``scan_in``, to ``scan_out`` and through the slices'
``scan_out`` pins, so that the layout flow does not time shift paths at the
core clock. The Liberty rule of the hand-off set no mode, so the views were
written under those exceptions. The timing-model command leaves out
exceptions with ``-to`` or ``-through`` (it says so in its log), but not the
``-from`` ones, so the setup arcs of the scan inputs were missing.

The constraints now apply these exceptions only while ``SCAN_SETUP`` is
unset, as the slice's do, and the Liberty rule of both revisions sets it.
``checks/liberty_scan_arcs.py`` requires setup and hold arcs to ``clk`` on
``scan_en`` and each ``scan_in`` bit, and a rising-edge arc on each
``scan_out`` bit. On the base's final layout, SS view:

============================ ======================== ========================
Arc (first table entry, ps)  Rule as it was           With ``SCAN_SETUP=1``
============================ ======================== ========================
``scan_in[0]`` setup         missing                  -114.1
``scan_in[0]`` hold          250.1                    250.1
``scan_en`` setup            missing                  1,595.4
``clk`` to ``scan_out[0]``   862.8                    862.8
Check                        FAIL, 33 of 98 missing   PASS
============================ ======================== ========================

The view as it was came from the old rule's command, run by hand into a
scratch folder. ``make THREADS=4 handoff-base`` then wrote the three views
with the new rule, and the check passed on each. A copy of the SS view
without the scan inputs' setup arcs (``tests/cases/liberty_drop_scan_setup.py``)
fails, as the target requires. The ``scan_en`` setup of 1.6 ns is its
fanout to every scan flop of the block, which the 5 ns shift period holds.

Scan shift and SLVT share of the final netlists
-----------------------------------------------

``check-scan`` and ``check-slvt`` read ``place.v``, ``place.def`` and
``place.log``. The clock tree, the hold repair, the repair on the extracted
route, the final fixes and the ECO change the netlists after placement, and
none of that was shifted or counted. ``SCAN_STAGE`` now picks the netlist
and DEF, and ``make check-delivered`` runs both checks on the final netlists
of both levels, under the base's top and under the revision's. The chains'
expected lengths still come from the placement logs, since no later stage
restitches a chain.

A slice final netlist with two SI links swapped, and a slice final DEF with
every logic cell in SLVT, each beside the untouched placement files:

==================== ============================== ==============================
Bad final file       Check as it was (placement)    Check of the final netlists
==================== ============================== ==============================
two links swapped    SCAN PASS 4 chains, 32 chains  SCAN FAIL 2 of 4 chains
every logic cell     PASS 8.2%                      FAIL 68.6%
in SLVT
==================== ============================== ==============================

On the final layouts (``make check-scan check-slvt SCAN_STAGE=final
SCAN_RUN=build/scan-base`` at 00:57):

.. code-block:: text

   scan lengths: 4 chains of 2597 to 2598 flops
   scan lengths: 32 chains of 3437 to 3439 flops
   SCAN PASS 4 chains, 2700 cycles
   SCAN PASS 32 chains, 3600 cycles
   harq_slice        8    57166    5726   10.0%
   harq_top          1   129843   26763   20.6%
   block                 587171   72571   12.4%
   PASS slvt_share: 12.4% of the block's cells are SLVT, within 32%

``make eco-final`` then built the revision's layout on this base (run
record "ECO revision on the base's final layout", section On the base of
12:26). ``make check-delivered`` at 02:11 ran both checks again on the
base and then on the revision:

.. code-block:: text

   harq_top/netlist.v 44ea9f0a58e3b1d4 build/flow-harq_top_eco/final.v
   scan lengths: 32 chains of 3437 to 3439 flops
   SCAN PASS 32 chains, 3600 cycles
   harq_top          1   142638   42511   29.8%
   block                 599966   88319   14.7%
   PASS slvt_share: 14.7% of the block's cells are SLVT, within 32%

Each of the 32 chains has the same length in both revisions, as the
revision adds no flop. ``make THREADS=4 handoff-eco`` wrote the revision's
views, and the scan arc check passed on its SS, TT and FF views and failed
on its copy without the scan inputs' setup.

Figures of the pending rows
---------------------------

``checks/misses.py`` now reads the figure at the start of each slack,
routing and floorplan row. A miss stands under its row only when it is at
most 2.0 ps worse in slack, or no larger in count. A row whose figure
cannot be read fails. Made-up reports against the real ``signoff/pending``:

.. code-block:: text

   before: miss slack_harq_top_route_setup: -300.0 ps (listed)                       exit 0
   after:  miss slack_harq_top_route_setup: -300.0 ps (NOT LISTED: 257.5 ps worse
           than the row's -42.5 ps, tolerance 2.0 ps)                                exit 1
   before: miss slack_harq_top_setup: -300.0 ps (listed)                             exit 0
   after:  miss slack_harq_top_setup: -300.0 ps (NOT LISTED: 251.7 ps worse than
           the row's -48.3 ps, tolerance 2.0 ps)                                     exit 1

Two router violations against a made-up row of one, and two cells below the
band against a row of one, fail in the same way, and ``check-route`` and
``check-floorplan`` run all four cases. The rebuilt placement and route read
the rows' own figures: -48.3 ps and -1.8 ps at the top's placement, -3.8 ps
at the slice's, -42.5 ps after the top's detailed route, and 129 logic cells
below the band.

The checks of make signoff
--------------------------

``make THREADS=8 signoff`` began at 02:14 in the same build folder, with
nothing of the flow left to redo. Its slice run ended in ``SIGNOFF PASS
harq_slice: 28 passed`` in about an hour. Since its top run takes about
three hours at four jobs, the project's checks that the target runs after
the sign-off command were run beside it at 03:21, with the same targets
(``make -k THREADS=4 check-four-state check-floorplan check-delivered
check-flat-timing check-eco-budgets eco-changes equiv-eco check-handoff-base
check-handoff-eco``):

================== =================================================================
Check              Result
================== =================================================================
four-state         PASS, ``ingress_ready`` high 19 cycles after reset
floorplan          129 logic cells below the band, and the placed slack rows, each at
                   its row's figure; both bad cases fail
delivered          every chain of both revisions shifts; SLVT 12.4% and 14.7%
flat timing        func at SS -13.87 ps on 437 input-port ends (the listed miss);
                   func at FF +105.6 ps, shift at SS and FF met, hold +6.0 ps at FF
ECO budgets        PASS, and the bad copy fails
ECO changes        11.38% of the top's instances added or moved (limit 12%), slice
                   unchanged, the same 1,746 clock cells and 26,913 sinks
ECO equivalence    EQUIVALENT, registers paired
hand-off scan arcs PASS on the three views of both revisions
================== =================================================================

The make of these checks ended with exit 2, on flat timing alone.

By 05:27 the top's sign-off run had passed 20 groups, lvs (88 minutes),
electrical, parasitics, slack and corners among them. Its timing reports
read setup +10.4 ps at SS, +83.7 ps at TT and +117.5 ps at FF in func, and
hold +9.5 ps at FF and +16.9 ps at SS, as in the run of 12:52 on 25 December.
Its other groups (clocks, power, ir, drc, routing and levels among them) had
not reported when this record was written, and the revision's run had not
begun, so neither run's verdict is in this record.

Not checked
-----------

- An empty router report reads as no violation. The router writes an empty
  file when it finds none, so the check cannot tell it from a report that
  was cut short. The route stage's own end checks (``routed``, in the
  make file's check lists) stand beside it.
- A floorplan row is compared only for items whose FAIL line opens with a
  count (band logic, halos, pin channels). A row for another item fails as
  unreadable until the floorplan check prints a count for it.
- The sign-off command's verdicts on the top and the revision are not in this record.
