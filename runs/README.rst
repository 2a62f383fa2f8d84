Runs
====

Each row is one run of the flow at full size, by ``make ci-flow`` unless the
note says otherwise, on the RTL as it stood at the time given (the machine's
clock, on the day of the runs). Timing is at SS (0.63 V, 100 C) on the
placement's wire estimates, with ideal clocks, 22 ps of setup uncertainty, 5%
derates (10% on the SRAMs), scan flops and the instantiated clock gates in.
WNS and TNS count every endpoint. The columns marked "func" leave out the
scan paths, which sign-off times in shift only, at 5 ns: those that start at
``scan_en`` (from 09:51 on, also at ``scan_in``, or end at an SI pin or at
``scan_out``). From 15:36 on the flow itself leaves out the setup of these
paths, so WNS and TNS are the functional figures. Rows at the clock tree
(``make cts``) have propagated clocks, and hold at SS and FF after hold
repair; rows at global route (``make route``) are timed on the global
routes' parasitics after the repair there. Rows at ``final`` are the flow's
own report on the extracted layout. Overflow is the global router's
final count of tracks over capacity. Area is the utilization of the core
with repair (cells, taps and macros). Router violations of the detailed
routes are in the run records. Rows from 00:00 on ran on 24 December, on a
new machine with an empty build folder; their hold column is at FF for the
final rows. Rows marked "run of 00:04", "run of 00:11", "run of 01:38" and later ran on 25 December. Rows of level ``eco`` are the ECO revision (``make
eco-final``) on the final top of 04:42, timed under the revision's
constraints; their overflow is the tracks over the router's adjusted
capacity at the end of the incremental route, all with free tracks.

====== ====== ======= ======= ======= ========= ========= ======== ======== ====== ======================================
RTL    Level  Stage   WNS ps  TNS ns  WNS func  TNS func  Hold ps  Overflow Area   Note
====== ====== ======= ======= ======= ========= ========= ======== ======== ====== ======================================
09:06  slice  placed  -72.0   -18.9   -         -         -16.3    -        -      list completed by hand, medium effort
09:09  slice  placed  -94.8   -35.5   -         -         -26.1    -        -      high effort from here on
09:09  slice  placed  -61.1   -24.4   -         -         -26.2    -        -      same inputs again
09:09  top    placed  -583.2  -78.8   -         -         +14.2    -        -      -
09:21  slice  placed  -38.5   -7.69   -38.5     -0.70     -17.2    -        -      pins by the pin placer
09:21  top    placed  -304.9  -26.8   -304.9    -25.4     +14.6    -        -      pins by the pin placer
09:21  slice  placed  -36.6   -8.37   -36.6     -1.25     -8.4     -        -      pins one by one
09:21  top    placed  -605.6  -144.6  -605.6    -115.4    +13.6    -        -      pins one by one
09:33  slice  placed  -63.7   -8.39   -42.5     -1.14     -16.9    -        -      plain make
09:33  top    placed  -631.6  -163.8  -631.6    -109.8    +13.0    -        -      plain make
09:38  slice  placed  -38.6   -4.69   -38.6     -2.48     -17.1    -        73%    73% utilization
09:38  top    placed  -733.7  -162.2  -733.7    -158.1    +9.2     -        71%    71% utilization
09:51  slice  placed  -38.6   -4.69   -38.6     -2.48     -17.1    -        73%    same netlist as at 09:38
09:51  top    placed  -684.0  -135.7  -653.4    -128.1    +10.9    -        72%    72% utilization
10:13  top    placed  -385.0  -100.8  -385.0    -97.7     +12.5    -        -      plain make, 22,867 flops
13:38  slice  placed  -38.6   -4.69   -         -         -17.1    -        -      CI run of a6357da, clean clone
13:38  top    placed  -851.7  -79.9   -         -         +16.6    -        -      CI run of a6357da; column links far from columns
10:13  top    placed  -372.8  -11.6   -         -         +13.3    -        -      copy of the tree; new outline, repair before legalizing
10:13  top    placed  -87.1   -1.57   -         -         +10.2    -        -      copy; repair after legalizing
10:13  top    placed  -450.2  -81.4   -         -         +9.9     -        -      copy; band region for all netlist cells
10:13  slice  cts     +5.2    0       -         -         -66.2    -        -      copy; SRAM clocks 50 ps late, as the plan says
10:13  slice  cts     +11.6   0       -         -         -28.1    -        -      copy; SRAM clocks 50 ps early, staging in step
10:13  top    cts     -79.8   -1.51   -         -         +1.2     -        -      copy; registers 178 ps apart by the timer
10:13  slice  groute  -5.2    -0.01   -         -         -44.8    0        -      copy; -23.2 ps before the repair at global route
10:13  top    groute  -435.0  -367.3  -         -         +2.9     0        -      copy; -372.7 ps before its repair; egress west 0
15:05  top    placed  -254.7  -4.57   -         -         +11.1    -        -      copy; links held to M4-M7, placer's buffers kept
15:05  top    groute  -362.4  -33.6   -         -         +0.2     0        -      copy; egress west 0
15:36  slice  placed  +41.5   0       -         -         -15.3    -        62.6%  RTL of 195a00c (column links); 62% outline
15:36  top    placed  -71.9   -1.85   -         -         +16.1    -        72.3%  links held to M4-M7, placer keeps no buffers
15:36  slice  cts     +11.1   0       -         -         -23.7    -        64%    make cts
15:36  top    cts     -91.1   -0.17   -         -         +10.0    -        73%    make cts; registers 196 ps apart
15:36  slice  groute  -7.4    -0.02   -         -         -13.5    0        -      make route; -56.7 ps before its repair
15:36  top    groute  -493.2  -61.6   -         -         -13.9    5        -      make route; egress west 4; all over the slices
16:00  top    placed  -516.1  -7.54   -         -         +16.4    -        72%    same RTL; links free, scan links timed
16:00  top    cts     -133.5  -0.58   -         -         +5.2     -        73%    make cts
16:00  top    groute  -495.6  -36.9   -         -         -10.0    3        -      make route; egress west 0
16:16  slice  placed  +41.5   0       -         -         -15.3    -        62.6%  same RTL; the flow as in this tree
16:16  top    placed  -366.6  -13.0   -         -         +12.4    -        72.5%  column 0's links east of their column
16:16  slice  cts     +11.1   0       -         -         -23.7    -        64%    make cts
16:16  top    cts     -28.8   -0.05   -         -         +10.0    -        72%    make cts; registers 201 ps apart
16:16  slice  groute  -7.4    -0.02   -         -         -13.5    0        -      make route
16:16  top    groute  -346.5  -15.9   -         -         -12.7    0        -      make route; egress west 0
18:05  slice  placed  +52.8   0       -         -         -11.2    -        63%    RTL of 7429891 (slice paths cut)
18:05  top    placed  -689.6  -180.0  -         -         +17.1    -        72%    link fences; repair taken back
18:35  top    placed  -48.2   -0.11   -         -         +17.3    -        72%    screen off before legalizing
18:39  top    placed  -45.6   -0.05   -         -         +14.2    -        72%    RTL of b2371a3 (third tag register)
18:58  top    placed  +6.2    0       -         -         +13.9    -        72%    RTL of bccadb8 (e mod 3 as a tree)
18:58  slice  cts     +12.3   0       -         -         -24.1    -        -      make route
18:58  top    cts     -139.1  -6.30   -         -         +2.4     -        -      make route; 20 levels
18:58  slice  groute  -3.6    -0.01   -         -         -20.3    0        -      make route
18:58  top    groute  -466.8  -462.2  -         -         -8.0     0        -      make route; egress west 0
19:45  top    placed  -657.7  -8.36   -         -         +12.8    -        72%    copy; mean wire values, max fanout 24
19:45  top    groute  -589.3  -412.4  -         -         -109.8   0        -      copy; make route
20:30  top    placed  -1.6    -0.00   -         -         +14.0    -        73%    M5-M7 values, max fanout 24
20:30  top    cts     -57.1   -0.56   -         -         +5.6     -        -      slices hung, buffer at the slice pin
20:30  top    groute  -253.2  -117.6  -         -         -142.7   -        -      make route; overflow not read
20:45  top    placed  -1.6    -0.00   -         -         +14.0    -        73%    same placement again
20:45  top    cts     -46.2   -0.85   -         -         +2.3     -        73%    buffer at the tree net, repeaters
20:45  top    groute  -404.8  -38.0   -         -         -16.5    2        -      make route; over the slices
21:15  slice  groute  +1.3    0       -         -         -21.5    0        -      incremental route after the repair
21:15  top    groute  -194.5  -44.3   -         -         +3.9     1        -      incremental route after the repair
00:00  slice  groute  -31.9   -1.34   -         -         +1.9     0        -      24 Dec, new machine; pf minimum 30 ps
00:00  slice  final   -1.4    -0.00   -         -         +0.6     -        -      make slice-final; hold at FF
00:00  top    placed  -78.3   -0.56   -         -         +13.7    -        73%    RTL of 9b1a3c8 on the new machine
00:20  slice  groute  -4.7    -0.02   -         -         -11.0    0        -      macro clocks trimmed on the routes
00:20  top    cts     -57.9   -0.11   -         -         +4.6     -        -      slices on the port, tree delayed 143 ps
00:20  top    groute  -190.4  -47.2   -         -         -0.5     0        -      581 of 731 misses sbr_rdata to copies
00:30  slice  final   +4.0    0       -         -         +0.1     -        -      pf minimum 50 ps; hold at FF
01:05  top    placed  +51.3   0       -         -         -10.8    -        73%    RTL of 0d07437 (R pin register)
01:05  top    cts     -77.7   -0.08   -         -         +10.0    -        -      make top-final
01:05  top    groute  -138.9  -1.72   -         -         +6.7     0        -      71 ends; rst_n bound -125 ps
01:40  slice  final   -0.0    -0.00   -         -         +5.2     -        -      hold margin 5 ps; sign-off +1.5 / +3.7
01:55  top    cts     +11.8   0       -         -         +9.9     -        -      rst_n from the clock source
01:55  top    groute  -223.1  -31.6   -         -         -13.1    4        -      full route again after the repair
03:10  top    route   -193.0  -45.8   -         -         -15.1    4        -      router stopped itself at 6,517
04:25  top    final   -193.4  -17.4   -         -         -7.4     -        73%    46 router violations, GDS written
07:25  top    placed  +48.0   0       -         -         -4.8     -        73%    link stages (branch exp), port stages free
07:25  top    placed  -149.3  -0.50   -         -         -3.9     -        -      port stages fenced in the link strips
07:25  top    groute  -319.3  -31.2   -         -         -6.3     4        -      port stages free; detailed route stopped
15:54  top    cts     -49.1   -10.3   -         -         -169.7   -        -      own clock structure, try 1; gates late
16:06  top    cts     +10.8   0       -         -         +10.0    -        -      try 3; gates on roots of their own
16:34  top    groute  -170.5  -22.9   -         -         -3.7     2        -      late gates moved up; not kept
17:01  top    cts     +12.6   0       -         -         +9.4     -        73%    own clock structure; 28 ps apart
17:03  top    groute  -187.7  -2.44   -         -         -0.3     0        -      own clock structure; 56 ends
17:55  top    route   -59.1   -0.46   -         -         -3.2     -        -      own clock structure; 756 violations
16:03  eco    groute  -903.0  -1815   -         -         -10.1    253      -      ECO on the final top of 04:42; not routed
16:07  eco    groute  -259.5  -349.2  -         -         -12.8    406      -      egress repeaters, repair without buffers
16:07  eco    final   -338.2  -349.3  -         -         -12.9    -        74%    make eco-final; 39 router violations, GDS
16:58  eco    groute  -270.5  -362.8  -         -         -12.8    403      -      repeaters kept through the repair
16:58  eco    final   -468.2  -424.1  -         -         -5.7     -        -      router stopped itself at 949; taken back
16:06  top    placed  +60.4   0       -         -         -11.0    -        72%    M8/M9 mesh at 10.8 um (branch power)
17:38  top    placed  +60.4   0       -         -         -11.0    -        72%    3.2 um M9, bump rows moved (branch power)
16:11  top    placed  +33.9   0       -         -         -11.0    -        72.6%  branch foot: link registers at their pins
16:29  top    groute  -442.9  -255.6  -         -         -56.4    11,796   -      branch foot: 70% of M4/M6 cut over fields
17:28  top    groute  -136.4  -28.95  -         -         -9.9     221      -      branch foot: 40% cut
18:05  top    groute  -161.7  -4.54   -         -         +5.5     112      -      branch foot: 15% cut; not landed
18:56  top    placed  +34.1   0       -         -         +2.8     -        72%    merged tree 6c25c68 (CI run)
18:56  top    cts     +11.1   0       -         -         +10.0    -        73%    own clock structure; 17,443 hold buffers
18:56  top    groute  -213.2  -9.58   -         -         -4.9     9        -      read data straight from the pins
18:56  top    route   -181.4  -35.4   -         -         -6.1     -        -      1,286 violations; 553 ends on read data
18:56  top    final   -181.8  -37.4   -         -         +6.9     -        73%    make top-final after it; 55 violations
18:56  top    placed  +62.1   0       -         -         -0.6     -        -      run of 22:03; read data chains, late copies
18:56  top    groute  -214.9  -2.35   -         -         -10.2    0        -      run of 22:03; 127 ends
18:56  top    groute  -694.3  -348.8  -         -         +0.6     0        -      run of 22:14; route holds; taken back
18:56  top    groute  -264.5  -20.6   -         -         +2.1     0        -      run of 22:24; chains every 100 um
18:56  top    groute  -133.7  -14.0   -         -         -0.3     0        -      run of 22:29; scan chains within gates
18:56  top    groute  -250.5  -21.9   -         -         +6.5     0        -      run of 22:38; chain nets on M4-M7
18:56  top    groute  -138.6  -2.45   -         -         +9.5     0        -      run of 22:45; chains at one height
18:56  top    route   -80.9   -2.58   -         -         -12.7    -        -      run of 22:45; 9,969 violations; stopped
18:56  top    groute  -222.0  -33.1   -         -         -0.4     3        -      run of 23:31; chains placed by the placer
18:56  top    groute  -211.1  -9.03   -         -         +10.0    0        -      run of 23:51; chains at their own heights
18:56  top    groute  -228.4  -12.4   -         -         +10.0    0        -      run of 23:58; same, spacing not stepped
18:56  top    final   -78.1   -1.61   -         -         +3.9     -        73%    run of 23:58; 0 router violations
18:56  top    placed  -48.3   -0.22   -         -         -1.8     -        73%    run of 00:04; far-row output chains too
18:56  top    cts     +12.9   0       -         -         +9.1     -        -      run of 00:04; 10,153 hold buffers
18:56  top    groute  +9.7    0       -         -         +10.0    0        -      run of 00:04; 5,279 more hold buffers
18:56  top    route   -42.5   -0.20   -         -         +2.7     -        -      run of 00:11; 0 router violations
18:56  top    final   -42.5   -0.18   -         -         +3.6     -        73%    run of 00:11; 0 violations, GDS; 251 slew
18:56  top    final   -42.5   -0.18   -         -         +3.6     -        73%    run of 01:38; hold margin 15 ps, +3,185 buffers
18:56  top    final   -2.8    -0.00   -         -         +3.4     -        73%    run of 04:08; repair on the route; 16 slew
18:56  top    cts     -23.1   -0.13   -         -         +3.2     -        -      run of 04:10; column 3 copies +2 cells
18:56  top    groute  -55.5   -3.68   -         -         +9.8     -        -      run of 04:10; stopped, taken back
18:56  top    final   +17.2   0       -         -         +4.8     -        73%    run of 04:33; chains freed; no slew miss
18:56  top    groute  -54.6   -0.46   -         -         +3.0     -        -      run of 06:10; far clock runs 0.16 um M7
18:56  top    final   -1.5    -0.00   -         -         +5.0     -        73%    run of 06:32; crossing nets at 1.7x wire
18:56  top    final   +15.8   0       -         -         +5.0     -        73%    run of 06:58; repair margin 15 ps
18:56  top    final   +17.5   0       -         -         +4.7     -        73%    run of 07:31; repair margin 30 ps
18:56  top    final   -12.3   -1.06   -         -         +9.0     -        73%    run of 07:39; column 3 one delay cell
18:56  top    final   +19.8   0       -         -         +4.6     -        73%    run of 08:20; scan outputs timed
18:56  top    final   +11.7   0       -         -         +7.5     -        73%    run of 11:09; column 3 read data branches
18:56  top    final   +11.7   0       -         -         +7.5     -        73%    run of 12:26; setup back within 20 ps
18:56  top    final   +11.7   0       -         -         +7.5     -        73%    run of 00:24, 26 Dec; new machine, same layout
18:56  eco    groute  -345.3  -632.2  -         -         -9.8     32,318   -      run of 00:55, 26 Dec; on that base
18:56  eco    final   -493.8  -860.4  -         -         -5.5     -        -      run of 00:55, 26 Dec; 78,062 violations
====== ====== ======= ======= ======= ========= ========= ======== ======== ====== ======================================

At placement, hold is read with ideal clocks and no hold repair. Rows marked
"copy" ran in a copy of the tree with the flow as it stood then, to judge one
change at a time; their records give the change. Each run that decided
something has its record below.

Records
-------

- Synthesis of both levels: cell counts, SLVT share, sizes against the
  plan.
- Slice floorplan and placement: the floorplan, the placement and the long
  RTL paths.
- Top floorplan and placement: the floorplan, the placement, the link paths
  that miss, and the scan chains.
- Flow checks on bad input: the flow's stops, each seen to fail once.
- Outlines at the start utilization: the slice and top outlines for 62%.
- Timing repair at placement: repair on the legal placement, wire values,
  the scan ports' setup, the column link fences, and the last two RTL
  paths of the top.
- Clock tree of both levels: insertion delay and skew, the SRAM clock pins.
- Global route of both levels: overflow at both egress pin positions, the
  busiest cut of the band, congestion maps, timing on the routes.
- Macro clocks on the routes: the slice's SRAM clocks and the top's slice
  clocks trimmed again on the global routes, and the ``pf_`` minimum delay.
- Clock structure of the top: the trunk, spine, taps and leaf trees,
  insertion delay and spread of the registers and the slices at the tree
  and the global route against the stock tree, and where the hold buffers
  come from.
- Top from global route to GDS: the R pin register, the band's foot, the
  top's first detailed route, its GDS and sign-off run.
- ECO revision on the base's final layout: the egress pins moved west and
  the revision's budgets on the top of 04:42, four attempts, the egress
  port registers that the base left at the east end, changes, clock cells
  and equivalence against the base.
- Flat timing across the hierarchy: both levels timed flat in both modes
  at SS and FF, the paths into and out of each slice, hold inside the
  slices against the slice alone, and the bad-input case.
- Band paths in the RTL: the parser's output, the column links' ready loop
  and the engine's third tag cut in the RTL, with their synthesized timing
  before and after.
- Top bench: read data cycles and write-back order: the cycle count from
  ``sbr_rdata`` to the staging SRAMs before and after the RTL change, the
  write-back order case and the top's mutants.
- The band's foot, the far row's links and scripted repeaters (branch
  ``foot``, not landed): the foot's track use by column and layer, link
  registers at their pins, far-row repeaters in the row channel, global
  routes before and after.
- The top on the revision's RTL, clock structure and grid: the merged
  tree from a clean checkout through the top's detailed route.
- Static drop of the top by join: the first sign-off run's drop read level
  by level, the top's 2.0% shared among the joins, the M8/M9 mesh at
  10.8 um on a candidate of the routed top, and the power that the drop
  rests on.
- Repeater chains on the read data and the band's buses: scripted chains
  on the read data and the parser's payload, late clocks for the read data
  copies, scan chains within clock gates, and the runs of 22:03 to 22:59.
- Repair on the extracted route: why the layout of 01:38 lost setup and
  slew after the global route and read hold differently from sign-off on
  the far row's slice inputs, the repair on the route in the final fixes,
  the runs of 04:08 to 04:33, and the sign-off runs of the layout of 04:33.
- Read data branches in the final fixes: the hold buffers ahead of the read
  data's column branch, column 3's chains on a buffer at their pin with
  three of their four clock delay cells out, the port registers' spread,
  the far-row derate set again before the SLVT swaps, and the runs of
  10:16 to 12:26.
- Checks of the delivered views and netlists: the scan ports' arcs of the
  hand-off Liberty before and after, scan shift and SLVT share of the final
  netlists of both revisions, and the pending check's figures.
- Read latency and the sustained rate: the workload's rate at read
  latencies of 25 to 250 cycles with consecutive blocks per UE and with UEs
  taking turns, the limit of 108 LLRs a cycle for each, and the head start
  of each block's prefetch that sets it.

Pictures
--------

``harq_slice_place.png`` and ``harq_top_place.png`` are written by
``make slice`` and ``make top`` (``flow/picture.tcl``) from the placed
layouts. The slice's shows cells and SRAMs; the top's shows the placement
density of the band, the slices and the pin field, since its cells are too
small to draw at that scale. ``harq_slice_congestion.png``,
``harq_top_congestion.png`` and ``harq_top_egress_west_congestion.png`` are
written by ``make route`` (``flow/congestion_map.py``) from the global
routes' guides (Global route of both levels).

CI run of commit 7be3758
------------------------

A clean clone ran ``.ci/run`` with an empty environment on 26 December, held to 7 of the machine's 15
cores beside the ECO revision's detailed route: 14 of 14 steps passed (``ci: 14 passed, 0 failed``) in 46
minutes. Its pending checks read each row's figure: the placement's -48.3 ps, -1.8 ps and -3.8 ps, 129 cells
below the band and the top's routed -42.5 ps, each at its row's figure, and the made-up reports of -300 ps,
two router violations and two band cells against rows of one failed as they must.

CI run of commit a964ee4
------------------------

A clean clone ran ``.ci/run`` with an empty environment on 25 December, beside the full sign-off run of the
layout of 12:26: 14 of 14 steps passed (``ci: 14 passed, 0 failed``) in about 20 minutes. Its slice final
fixes take the changed ``flow/final_fixes.tcl``; the clone's slice fixes database equals, byte for byte, the
one of the build of 12:26 and the one from before the change.

CI runs of commits f3b744a and 432606b
--------------------------------------

Clean clones ran ``.ci/run`` with an empty environment on 25 December: 14 of 14 steps passed on each
(``ci: 14 passed, 0 failed``), in about 37 and 30 minutes. The first rebuilt the top's global and detailed
route databases of the runs of 00:04 and 00:11 byte for byte; its route check read one listed miss
(``slack_harq_top_route_setup``, -42.5 ps) and no router violation, and its floorplan check five listed
misses (band logic 129 cells, chain length, and the placement's setup and hold rows).

CI run of commit a6357da
------------------------

A clean clone ran ``.ci/run`` in 29 minutes: 5 of 8 steps passed. The top's
mutant check could not read the RTL, because ``designs/harq_top.json`` lacked
the new ``cb_link.sv`` (fixed in the next commit). The top scan run compared
only 18 to 20 bits of each 3,182-flop chain against the minimum of 32, so its
run grew from 3,200 to 3,400 cycles. The floorplan step failed on six misses
that ``signoff/pending`` did not list yet:

.. code-block:: text

   miss floorplan_harq_slice_utilization: 70.9% at the start (the specification's 62%, within 2 points)
   miss floorplan_harq_top_band_logic: 103 logic cells below the band
   miss floorplan_harq_top_chain_length: at most 834 flops of the top and 2349 of a slice in one chain
   miss slack_harq_slice_hold: -17.1 ps
   miss slack_harq_slice_setup: -38.6 ps
   miss slack_harq_top_setup: -851.7 ps

The top's worst paths now start at the column link stages, for example
``g_column[0].u_cb_link.cb_data[288]`` to ``u_slice1/cb_data[288]`` at
-851.7 ps: the placer keeps the link registers near the dispatcher at the band
centre instead of above their columns. The links need placement regions over
their columns, and the placement stage needs timing repair; neither is in this
run. TNS improved from -100.8 ns to -79.9 ns against the 10:13 RTL.

CI run of commit 8948d2f
------------------------

A clean clone ran ``.ci/run`` with an empty environment in 25 minutes:
10 of 10 steps passed (``ci: 10 passed, 0 failed``). The source checks passed
at both levels (lock, design, bench, mutants and coverage; the top's mutant
item stands in ``signoff/pending``), the slice's placed netlist was proved
equal to its RTL and the bad-gate copy was refused, and the floorplan step
read only listed misses:

.. code-block:: text

   miss floorplan_harq_top_band_logic: 110 logic cells below the band (listed)
   miss floorplan_harq_top_chain_length: at most 834 flops of the top and 2598 of a slice in one chain (listed)
   miss slack_harq_slice_hold: -11.2 ps (listed)
   miss slack_harq_top_setup: -1.6 ps (listed)
   misses: 4 listed, 0 not listed, 0 stale rows

An earlier dry run with the environment emptied stopped at synthesis, which
found no platform: the make file now names the machine's flow folder where
the environment gives none.

