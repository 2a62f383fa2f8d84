ECO revision on the base's final layout
======================================

The ECO revision moves the 1,056 egress pins to the west end of the north edge and raises the soft-buffer
budgets to 385 ps and the egress output budget to 335 ps, with the base's RTL, clock tree, slices and other
pins frozen. ``make THREADS=3 BASE_BUILD= eco-final`` ran it on the base's final database of 04:42 (24 Dec,
RTL of 0d07437, the layout with 46 router violations that the top's sign-off run of 07:19 judged), copied
into the build folder as it stood. The stages are ``eco/eco_grt.tcl`` (pins, repeaters, repair, incremental
global route), ``eco/eco_route.tcl`` (the touched nets' wires destroyed, incremental detailed route),
``eco/eco_fill.tcl`` and the base's ``flow/finish.tcl``, then the GDS.

Timing below is at SS on the global routes' estimates (``groute``) or on the extracted final layout
(``final``), as the worst setup and hold slack of each port group (``make eco-changes`` for the final
figures). The base's own figures are under its own constraints.

Four attempts
-------------

- Run of 15:59. ``repair_design`` on the whole block found 10,610 long wires and 18,149 nets into the
  slices that it wanted sharper, and inserted 32,328 buffers and resized 22,544 cells before timing repair
  began: over 12% of the top's instances from one step. The run stopped at an unknown command
  (``reset_path``) after the repair, and electrical repair has been held to the egress nets since.
- Run of 16:03. Electrical repair on the egress nets alone, timing repair on the paths through the ports
  alone (a false path between registers for the repair only). The egress nets were still timed on their
  old routes to the east pins, and ``repair_design`` strung BUFx2 buffers along them, 45 to 78 ps each:
  ``egress_data[541]`` went through 12 of them and missed by 472.7 ps. Timing repair then inserted 22,223
  buffers, the incremental route rerouted 25,620 nets around the congestion that this left, and the paths
  into column 3's links fell to -903.0 ps (-170 ps in the base). Not routed further.
- Run of 16:07. The egress drivers go back beside their registers, each egress net gets a BUFx12f every
  100 um from its register (or, for ``egress_ready``, its pin) towards the other end, and the nets are
  routed before repair. Timing repair makes no new buffers (``-sequence size unbuffer swap vt_swap``). This
  run went to GDS (detailed route 17 minutes, 39 violations). On the final layout the worst egress path,
  ``egress_valid[3]``, missed by 338.2 ps: repair had taken three of its five repeaters out and sized the
  other two down to BUFx6f, which left two stages of about 200 um and 178 ps each.
- Run of 16:58. As 16:07, with the repeaters kept through both repairs (set_dont_touch for the repair).
  At global route the egress outputs came out 10.7 ps better than in the run of 16:07, and the soft-buffer
  inputs 12 to 22 ps better than the base under the revision's budgets. The 4,941 BUFx12f repeaters then crowded the band's foot and
  the rows under the west pins: the router stopped itself after 11 rounds at 949 violations (falling from
  785 to 773 in 16 passes), 216 of them shorts and 34 opens, at (380, 320), (200, 420) and (600, 320) um.
  On that layout the worst egress net, ``egress_data[831]``, reads 126 fF and 510 ps of wire where it
  touches another net, so its -468.2 ps says nothing about the repeaters. The change was taken back, and
  the run of 16:07 is the revision's layout.

Figures
-------

============ ============ ============= ============== ============= ============== =============
Port group   Base, final  Base, ECO     16:07 groute   16:07 final   16:58 groute   16:58 final
             own budgets  budgets,
                          groute
============ ============ ============= ============== ============= ============== =============
ingress in   -24.2        -5.0          +0.8           -47.7         +5.5           -36.0
sbr in       +12.8        -92.9         -103.0         -106.8        -81.1          -99.9
sbr out      +170.3       +74.9         +75.7          +50.9         +80.6          met
sbw in       -2.5         -102.4        -131.8         -126.0        -80.3          -73.7
sbw out      +154.0       +76.3         +76.3          +78.6         +76.3          met
egress in    -16.5        -68.6         -259.5         -248.3        -270.5         -292.0
egress out   +29.2        0.0           -212.4         -338.2        -201.7         -468.2
============ ============ ============= ============== ============= ============== =============

The egress rows of the second column keep the pins at the east end. The last column is read from the
flow's list of failing ends on a layout with router shorts and opens. With only the pins moved, before any
repeater or repair, the egress outputs missed by 295.4 ps and ``egress_ready`` by 306.3 ps (run of 16:58).

Cause of the egress misses
--------------------------

The plan registers egress in ``egress_packer`` at the middle of the band, so that both pin positions are
150 to 400 um away. In the base's placement the port registers of streams 1 to 3 sit under the base's east
pins instead:

======= ========= ================ =====================
Stream  Registers x of registers   x of the ECO's pins
======= ========= ================ =====================
0       263       382 to 415 um    6 to 56 um
1       263       584 to 611 um    56 to 106 um
2       263       623 to 692 um    106 to 156 um
3       263       712 to 793 um    156 to 206 um
======= ========= ================ =====================

``egress_ready[3]`` then crosses about 700 um of band to stream 3's 256 data registers, 275 ps through six
repeaters, before the enable logic, against 320 ps of input budget. The registers and their clock leaves
are frozen, so the revision cannot bring them closer: the base must place the egress port registers at the
band's middle, as the plan says (a placement region for ``u_egress_packer.g_stream*.u_port``), and the
revision must then be taken again on that base.

The soft-buffer inputs miss because 85 ps of the cycle go to the outside. On ``sbw_wready`` to the write
data registers the reference register's clock comes 90 ps after the capturing registers' (621 against
531 ps), which leaves about 210 ps for the input buffer, the enable fan-out and the data mux, where the
path needs about 300 (finding R4 of the design review). In the run of 16:58 timing repair took out some of
the base's hold buffers on these paths (hold slack stayed above 9 ps) and sized cells, and gained 12 to
22 ps at global route. In the run of 16:07 it gained nothing there, since it went by the egress paths
first, and the extracted layout lost another 4 to 24 ps.

Changes against the base
------------------------

``make eco-changes`` on the final layout of 16:07:

.. code-block:: text

   level       base    added  removed  resized    moved  added+moved  limit
   harq_top   159482     5929     2199     7167     1688        4.78%  12%  PASS
   harq_slice  61897        0        0        0        0        0.00%  1%  PASS
   slice masters in the revision: harq_slice  PASS
   clock cells: base 1144, revision 1144; added 0, removed 0, other master 0, moved 0  PASS
   clock sinks: base 27204, revision 27204  PASS
   insertion delay at SS (ps)  minimum  maximum     mean   spread
   base                          348.9    591.9    568.9    242.9
   revision                      350.6    593.4    574.4    242.9
   change at each sink            -4.7     12.6      5.5

The slices are not touched. The clock cells keep their masters and places, and every sink stays. The
minimum and the maximum are the slices' clock pins (348.9 to 410.6 ps in the base, which the tree feeds
ahead of the registers) and the top's registers (545.3 to 591.9 ps in the base, 553.4 to 593.4 ps in the
revision). Repair gave 1,756 registers another size or threshold flavour, which changes the loads on the
clock leaves, and the registers' clock moved by -1.8 to +12.1 ps, 5.5 ps on average.

Equivalence
-----------

``make equiv-eco`` proved the final netlist of 16:07 equal to the base's final netlist, registers paired
and no input held (exit 0, 3 s); ``make equiv-eco-bad``, with one AO21 gate's inputs
swapped, ended in exit 1 with a difference at ``u_egress_packer.g_slice[4].u_queue.extra_data[0]``.

Layout
------

=========================== ============== =============
Figure                      16:07          16:58
=========================== ============== =============
Touched nets                23,866         19,438
Repeaters inserted          4,941          4,941
Router violations           39             949
Setup WNS (ps) / TNS (ns)   -338.2 / -349  -468.2 / -424
Hold at SS / FF             -12.4 / -12.9  -8.2 / -5.7
Detailed route              17 min         18 min
Utilization                 74%            -
=========================== ============== =============

The router's violations lie at the band's foot over columns 1 and 2 (386, 325 um and 602, 325 um) and in
the band at (375 to 386, 394 to 407 um), where the base's own remain. Hold misses at FF are the prior-beat
data into ``u_slice0`` (``pf_data``), as in the base (-7.4 ps). The worst path between registers is
-207.5 ps (``u_reset_ctrl.top_rst_n`` to the soft-buffer engine), against -193.4 ps in the base.

Sign-off, frozen and goals
--------------------------

``signoff run signoff/harq_top_eco.toml --only frozen,goals -j 3`` (its own ``--out``, 11 minutes) on
the layout of 16:07 against the base's final DEF:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 671 s
           fail logic: 163 changes: u_egress_packer.g_stream[0].u_port.out_data[10] (its cell or an input
           differs), ... and 158 more
           note: logic: frozen.except allows 1411 changes
           note: pins: frozen.except allows 1056 changes
   ERROR goals        1 of 3 items passed, 0 s
   figures: top_cells_added_or_moved=7617

The clock tree, the other pins and the outline are unchanged, and the revision's own goal passes (7,617
cells added or moved, at most 19,137). Its figures are those of ``make eco-changes`` (5,929 added, 2,199
removed, 7,167 resized, 1,688 moved) with 36,983 nets rerouted. The two goals in error are the locked
limits' throughput and die area, whose figures come from groups that this run left out.

The logic item fails on registers of the egress ports. Timing repair took out buffers between each output
run and the logic that reads the register's own output, so that gates now read the port net or the
register's QN directly: the OA332 before ``out_data[111]`` reads ``egress_data[105]``, and the scan input
of ``out_data[100]`` lost a BUFx3. Only buffers were added or removed (no cell changed its function), and
the equivalence proof finds the two netlists equal with registers paired, but the frozen check counts these registers
as changed. The fix is to keep the buffers of the egress runs out of the repair's unbuffer moves; it was not
run.

What was not run
----------------

- The sign-off command on ``signoff/harq_top_eco.toml`` beyond frozen and goals: ``signoff validate``
  passed, and ``--only lock`` found no copy of the locked limits beside this checkout and judged nothing. Setup, hold,
  slew, IR drop, DRC and LVS of the revision are read from the flow's own reports alone.
- The revision's detailed route and fill were not checked for DRC beyond the router's own count.
- The revision's own IR drop, power and scan shift: it adds no flop and keeps the base's grid, and none of
  these was run on it.
- ``make handoff-base`` and ``make handoff-eco`` wrote every view of both revisions (GDS, LEF, Liberty at
  SS, TT and FF, netlists, SPEF, SDC of both modes); the views were read back only for the egress pins'
  places in the two LEFs (``egress_data[0]`` at x = 570.5 um in the base and 5.95 um in the revision).

On the base with repeater chains (25 December)
----------------------------------------------

``make THREADS=4 BASE_DB=build/flow-harq_top/final.odb BASE_BUILD= eco-final`` began at 00:20 on the base's
final layout of 00:11 (run record "Repeater chains on the read data and the band's buses"). Worst setup
and hold slack of each port group at SS under the revision's budgets, from the stage's own reports:

============ ============== ============== ==============
Port group   Base, ECO      Pins moved,    Global route
             budgets        no repair      after repair
============ ============== ============== ==============
ingress in   +80.3          +80.3          +93.0
sbr in       -78.2          -78.2          -136.1
sbr out      +12.1          +12.1          +45.8
sbw in       -68.3          -68.3          -68.4
sbw out      +17.2          +17.2          +39.6
egress in    -2.0           -315.2         -230.3
egress out   -46.4          -373.6         -242.4
============ ============== ============== ==============

The global route read -242.4 ps (TNS -357.9 ns, 2,958 failing ends), hold -8.9 ps. The cause is the one
above: the base still places the egress port registers under its east pins, so the revision's repeaters
cannot bring the west pins within the budget. The read data inputs lose the 85 ps that the revision gives
to the outside and more, since repair took their chains' input net first. The detailed route was stopped
at its third round (51,412 violations, falling) to free memory for a clean-checkout CI run beside the
base's sign-off run; it has no final layout. The next step stays the base's placement region for
``u_egress_packer.g_stream*.u_port`` at the band's middle.

On the base with the repair on the route (25 December)
-------------------------------------------------------

In a copy of the tree (branch eco3, not merged) the ECO's layout runs the
base's final fixes as a stage of its own between its detailed route and its
fillers (repair on the extracted route, then hold by pin; run record "Repair
on the extracted route"), and its route writes the parasitics for them.
``make THREADS=4 BASE_DB=... BASE_BUILD= eco-final`` there began at 04:44 on
the base's final layout of 04:33. Worst setup slack of each port group
at SS under the revision's budgets, from the stage's own reports:

============ ============== ============== ==============
Port group   Base, ECO      Pins moved,    Global route
             budgets        no repair      after repair
============ ============== ============== ==============
ingress in   +76.5          +76.5          +90.6
sbr in       -123.8         -123.8         -218.3
sbr out      +16.6          +16.6          +22.3
sbw in       -68.8          -68.8          -70.6
sbw out      +16.6          +16.6          +40.4
egress in    +12.5          -298.2         -251.6
egress out   -39.6          -397.1         -310.3
============ ============== ============== ==============

The global route read -310.3 ps (TNS -515.6 ns, 3,878 failing ends), hold
-11.9 ps, and its incremental route left an overflow of 20,170 tracks. The
detailed route fell from 276,155 violations to 37,922 in seven iterations
(22 minutes) without settling, and was stopped with the machine's memory
nearly full beside the base's sign-off run; the final fixes never ran, and
the revision has no layout on this base. The cause is the one above, now
larger: the base's egress port registers stand under its east pins, up to
640 um from the west pins, and the read data's 85 ps of extra input delay
fall on chains that the base closed at 300 ps. This is the third ECO
attempt (first pass's base, the base with repeater chains, this base); each
missed the egress budgets by over 240 ps at the global route for the same
cause, which lies in the base's placement, not in the ECO's scripts. The
next step is unchanged: a placement region for
``u_egress_packer.g_stream*.u_port`` at the band's middle, with repeater
chains to both pin positions, in the base.

The egress port registers fenced at the band's middle (25 December)
--------------------------------------------------------------------

A copy of the tree (branch egr, not merged) fenced the 2,108 cells named
``u_egress_packer.g_stream*.u_port.*`` (the four streams' output and skid
registers) in 350 to 430 um by 385 to 407 um, 150 to 420 um from the base's
east pins and 140 to 430 um from the free span, and ran the base from the
floorplan to the global route (``make THREADS=4``, begun at 05:46; the
slice's placement was made again, byte-identical). The placement read +45.9
ps (-48.3 ps without the fence), the clock tree +11.3 ps (+12.9 ps). The
global route did not fit: its first routes ran 150,642 tracks over, and
after the repair it read -232.3 ps (TNS -161.7 ns, 2,539 failing ends: 1,393
from input ports, egress_ready first, and 937 into outputs) with 55,524
tracks still over. The fence packs 2,108 registers with their 1,056 outputs
and 1,056 inputs from the queues into 1,760 um2 under the read pins' field,
so every egress net crosses one small window of the band. The detailed
route was not started. A next try would spread the registers along the
band's middle third in four strips, one a stream, rather than fence them in
one window.

On the base of 12:26 (26 December)
----------------------------------

``make THREADS=8 eco-final`` ran from 00:55 to 02:10 on 26 December on the
base's final layout of that day, which a new machine rebuilt from an empty
build folder with the figures of the layout of 12:26 (run record "Checks of
the delivered views and netlists"). It is the revision's present layout,
from which ``make handoff-eco`` wrote its views. Worst setup and hold slack of
each port group at SS under the revision's budgets, from the stage's own
reports:

============ ============== ============== ==============
Port group   Base, ECO      Pins moved,    Global route
             budgets        no repair      after repair
============ ============== ============== ==============
ingress in   +74.5          +74.5          +87.0
sbr in       -143.7         -143.7         -224.8
sbr out      +5.9           +5.9           +22.5
sbw in       -73.6          -73.6          -74.6
sbw out      +19.6          +19.6          +61.3
egress in    +10.5          -403.9         -332.3
egress out   -37.7          -460.9         -345.3
============ ============== ============== ==============

The incremental global route left an overflow of 32,318 tracks. The detailed
route began at 354,610 violations and ended after its eighth iteration at
78,062 (69,844 after the seventh), in 34 minutes; fill and the final database
followed. The final report on the extracted layout reads -493.8 ps at SS
(TNS -860.4 ns; ``g_stream[1].u_port.out_data[173]`` to
``egress_data[423]``), hold +4.7 ps at SS and -5.5 ps at FF. The cause is
the one above: this base also places the egress port registers under its
east pins. Scan and SLVT of this layout: every chain shifts, with the base's
lengths, and 14.7% of the block's 599,966 cells are SLVT (29.8% of the
revision's top); make check-delivered of 02:11.
