The top on the revision's RTL, clock structure and grid
=======================================================

This run took the merged tree of 6c25c68 from a clean checkout through the
top's detailed route, as CI does (``.ci/run``, 8 threads, started at 18:56).
It is the first top layout with the RTL that feeds the column copies of the
read data straight from the ``sbr_rdata`` pins (read data in five cycles),
with the band's logic paths cut, the top's own clock structure
(``flow/top_clock.tcl``) and the grid with M8 and M9 pairs every 10.8 um.
The link registers are still fenced in the strip at the band's foot; the
placement of branch ``foot`` is not in it.

Figures by stage
----------------

=============== ========== ========== ========== ============ ==========================
Stage           Setup WNS  TNS        Hold WNS   Overflow     Note
=============== ========== ========== ========== ============ ==========================
Placement       +34.1 ps   0          +2.8 ps    -            72% utilization
Clock tree      +11.1 ps   0          +10.0 ps   -            17,443 hold buffers
Global route    -213.2 ps  -9.58 ns   -4.9 ps    9 edges      8,664 more hold buffers
Detailed route  -181.4 ps  -35.4 ns   -6.1 ps    -            1,286 router violations
Final layout    -181.8 ps  -37.4 ns   +6.9 ps    -            55 router violations
=============== ========== ========== ========== ============ ==========================

At the clock tree the top's registers stood 28.0 ps apart at SS (mean
573.2 ps) and the port registers 19.1 ps; at the global route, after the
trims on the routes, 97.4 ps and 96.4 ps, with ``u_slice5``'s registers
27.3 ps after the band's mean (``reports/grt_clock_spread.rpt``).

What misses
-----------

Of the 629 ends that miss setup after the detailed route, 553 are the
``sbr_rdata`` pins into the column copies, 496 of them column 3's, the
copy farthest from the pins::

   sbr_rdata[4] (input)   u_io_regs.g_column[3].read_data[4]$_DFF_P_/D    -181.35
   sbr_rdata[106] (input) u_io_regs.g_column[3].read_data[106]$_DFF_P_/D  -157.47
   u_ingress_parser.out_payload[66]$_DFF_P_/QN  g_column[3].u_cb_link.cb_data[66]$_DFF_P_/D  -114.74

These nets now run up to 600 um from the pins in one cycle at the base's
300 ps input delay, and the flow buffers them by its repair only. On the
first pass's RTL the same clock structure had reached -59.1 ps after the
detailed route (run record "Clock structure of the top"), so the read data's
new paths set the figure. The plan budgets them with repeaters placed by
script at the best wire's pitch; branch ``foot`` has such chains, which
missed by 46 to 58 ps at its placement, with about 100 ps of it from the
copies' capture clock arriving early.

The router stopped itself after 6 rounds at 1,286 violations (84,254 at the
first), 1,094 of them at the band's foot (y = 320 to 340 um), mostly over
column 1: end-of-line spacing on M2 and M4 and 148 shorts on M2, M6 and M7.
The first pass stopped at 6,517 in the same place.

Next
----

- Repeaters by script on the read data's nets, with the column copies'
  capture clock moved to the band's mean, then the far row's inputs (run
  record "The band's foot, the far row's links and scripted repeaters").
- The egress port registers held at the middle of the band, so that the ECO
  revision can reach the west pins (run record "ECO revision on the base's
  final layout").

Final layout
------------

``make top-final`` then ran in the same build (final fixes, fillers, final
report and GDS, done at 20:21). Two hold rounds added 4 and 1 buffers and
the router left 55 violations at the foot. The final report reads -181.8 ps
at SS (TNS -37.4 ns) and -38.3 ps at FF for setup, and meets hold (+6.9 ps
at FF, +12.3 ps at SS). 496 pins are over the 320 ps slew limit, worst
636 ps at ``u_slice5/pf_data[310]``, most at the inputs of repair buffers at
the far ends of long wires; no capacitance or fanout limit is missed. The
routed picture ``runs/harq_top_route.png`` is of this layout.

The sign-off command's placement group alone passed on this layout (4 of
4 items, 181 s, run of 20:42): the final layout carries no fences, and
check_placement, which gave no verdict on the fenced layout of 04:42, gives
one here. Not run on this layout: the rest of the sign-off command and flat
timing.
