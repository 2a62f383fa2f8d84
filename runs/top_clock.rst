Clock structure of the top
==========================

The top's clock is now built by ``flow/top_clock.tcl`` in the clock tree
stage, in place of the stock tree with the slices hung on the port. All
objects are found by query: the slices from the placed blocks, the columns
from their clock pins, the sinks and the clock gates from the port's net.

Structure
---------

- The clock port drives the trunk wire straight down to ``clock_root``
  (BUFx24) at the centre of the spine, 56 um below the pin, on the middle
  line of the band (y = 378 um).
- Each half of the spine runs 107 um to a repeater (``clock_spine_west``,
  ``clock_spine_east``) and another 107 um to its node (BUFx24), halfway
  between its two taps. Each node drives two taps 107 um away. Every tap
  therefore sits behind the same three cells and 321 um of wire.
- The taps (``clock_tap_0`` to ``_3``, BUFx16f) stand over the slices'
  clock pins, x = 97.8, 311.6, 525.5 and 739.3 um.
- A tap drives its column's leaf root (``clock_leaf_N``), the north
  slice's pin through a buffer at the band's foot, and the south slice's
  pin through a buffer at the foot and one in the channel between the rows
  (y = 162 um). The south slice's clock crosses the north slice on M7.
- Every register and clock gate goes to the leaf net of the nearest tap.
  The tree builder first builds the trees behind the 59 clock gates, then
  the four leaf trees with the gates as sinks, so that it sees each gate's
  own insertion delay. It is given the LVT buffers of the spine to build
  with, yet 898 of the 1,780 clock buffers came out SLVT after the stage.
- The leaf trees and the slices are then trimmed to the latest of them with
  BUFx4f delay buffers (17.5 ps each at SS). A slice counts by the middle
  of its registers' window: its pin's arrival plus the mean of the min and
  max clock tree latency that its view gives at the pin's slew (222 to
  256 ps). The aim is fixed before the first round. The global route stage
  trims again on the routes, before its repair.

``flow/clock_spread.tcl`` writes ``reports/cts_clock_spread.rpt`` and
``reports/grt_clock_spread.rpt``. They give the registers' arrivals (late
at SS, early at FF), the same for the 3,214 registers on port paths
(scan and reset ports left out), each slice's register window through its
view, and the hold buffers added at the stage. The script stops with an
error and writes nothing when a figure is missing. We saw that once on a
copy of the slice's SS view whose clock pin had no ``max_clock_tree_path``
(exit 1, "no max_clock_tree_path at clk"). On the real view it gave the
flow's figures again.

Before and after
----------------

The stock tree is the run of 01:55, measured by the same script on its
databases. The structure is the run of 17:01 (tree, 2 minutes at 4
threads) and 17:03 (global route, 2 minutes). Both repeat the runs of
16:41 and 16:43, and of 16:54 and 16:56, exactly. Spreads are max minus
min.

=========================================== ==================== ====================
Top                                         Stock tree (01:55)   Structure (17:01/03)
=========================================== ==================== ====================
Cells from the pin to a register, tree      18 to 21             14 to 18
Delay buffers in the clock                  8 (at the port)      31 (tree), 47 (route)
Registers' mean arrival, SS, tree           582.5 ps             568.8 ps
Registers apart, SS / FF, tree              22.8 / 22.4 ps       28.2 / 33.6 ps
Port registers apart, SS / FF, tree         12.4 / 18.9 ps       10.4 / 18.2 ps
Slices' register middle from the mean, tree -3.0 to +29.7 ps     -5.2 to +12.9 ps
Hold buffers added at the tree              19,386               18,629
Setup / hold WNS after the tree's repair    +11.8 / +9.9 ps      +12.6 / +9.4 ps
Registers' mean arrival, SS, global route   625.3 ps             606.4 ps
Registers apart, SS / FF, global route      110.9 / 91.0 ps      71.9 / 61.5 ps
Port registers apart, SS / FF, global route 86.9 / 76.2 ps       25.2 / 26.9 ps
Slices' register middle from the mean, grt  +2.4 to +45.7 ps     +0.5 to +24.7 ps
Hold buffers added at global route          17,005               13,648
Setup WNS / TNS at global route             -223.1 ps / -31.6 ns -187.7 ps / -2.44 ns
Ends that miss setup at global route        1,183                56
Hold WNS at global route                    -13.1 ps             -0.3 ps
Global route overflow (gcell edges)         4                    0
Clock buffers, tree                         1,059                1,780
=========================================== ==================== ====================

The worst path at global route is a link, not the clock: column 2's read
data copy, clocked at 626.5 ps, reaches ``u_slice4/pf_data[356]`` after
738 ps of data path, against a slice pin clocked at 331 ps of the next
cycle. Of the 56 ends, 36 are the column copies and ``cb_`` links into
the slices.

Detailed route
--------------

``make top-route`` took the global route of 17:03 through the router in
51 minutes at 4 threads (run of 17:55). The router stopped itself as on
the stock tree ("the count falls too slowly to reach 0"), at 756
violations, and the flow's own timing on the extracted layout reads:

.. code-block:: text

   worst slack max -59.06
   tns max -461.82
   worst slack min -3.21

The same script on the extracted route of each tree:

=========================================== ==================== ====================
Top, detailed route, extracted              Stock tree (03:59)   Structure (17:55)
=========================================== ==================== ====================
Router violations                           6,517                756
Setup WNS / TNS                             -193.0 ps / -45.8 ns -59.1 ps / -0.46 ns
Hold WNS                                    -15.1 ps             -3.2 ps
Registers apart, SS / FF                    46.5 / 35.1 ps       57.6 / 34.6 ps
Port registers apart, SS / FF               34.3 / 30.0 ps       32.2 / 11.9 ps
Registers' mean arrival, SS                 568.9 ps             544.9 ps
Slices' register middle from the mean       +12.8 to +74.4 ps    +27.3 to +50.1 ps
=========================================== ==================== ====================

Extracted, the band's registers come 61 ps earlier than on the global
route's estimate, while the slices' pins move by -35 to -21 ps. The slices'
registers then stand 27 to 50 ps after the band's mean, which gives the
links into the slices setup and takes it from the links out of them and
from hold at the slices' inputs. Part of the setup gain over the stock tree
is that skew, not the wiring. The port registers are 32.2 ps apart at SS,
over the 30 ps aim by 2.2 ps. A trim on the extracted layout, or a global
route estimate nearer to extraction for the leaf trees, would bring the
slices back to the band's mean. Neither was tried. The final fixes, the
final layout and sign-off were not run.

Latency
-------

The insertion delay is set by the farthest slices, not by the band. A
tap's output comes 233 ps after the pin at SS: each BUFx16f or BUFx24 on
the spine takes 36 to 43 ps with its 107 um of wire, and each 107 um of
wire 16 ps more, about 50 ps per 100 um. The south slices' pins in the
outer columns, about 600 um of route from the pin, come at 335 ps. Their
registers' middle is about 230 ps later, so the band's registers cannot
stand earlier than about 565 ps at SS with this floorplan and these cells.
BUFx24 in place of BUFx16f on the spine and the taps
made the slices 10 to 20 ps later (larger input load), and dropping the
buffer in the row channel made the south slices 13 ps earlier but left
170 um of M7 on one net. Neither was kept.

Tries on the way
----------------

These runs of the tree stage came between 15:54 and 16:21, in this order.

===== ===================================================== ==========================================
Try   Change                                                Result at the tree
===== ===================================================== ==========================================
1     Leaf and gate nets in one tree builder call           gated registers 100 to 180 ps late; registers
                                                            322 ps apart, mean 671 ps; 22,499 hold
                                                            buffers, the repair's cap
2     Gates on a root of their own, one delay chain a gate, aim moved each round (568 to 698 ps): a
      rounded to 15 ps steps                                BUFx4f adds up to 23 ps at a chain's head
3     Steps rounded down to 24 ps                           groups within 24 ps, 275 delay buffers;
                                                            19,633 hold buffers; FF 28.3 ps apart
4     Gates on the leaf trees, gate trees built first       34 delay buffers; 19,069 hold buffers
5     LVT buffers named to the tree builder                 18,382 hold buffers; FF 32.5 ps apart
6     Fixed aim, nearest step, slices by their views        31 delay buffers, groups within 14 ps
===== ===================================================== ==========================================

At a global route of about 16:34 we also moved every clock gate whose
registers came more than one step after its column up the leaf tree by one
level (10 gates, the link gates at the band's foot among them). Setup WNS
came out better (-170.5 ps) but TNS worse (-22.9 ns), port registers 42.9
ps apart and 16,628 hold buffers, against -187.7 ps, -2.44 ns, 25.2 ps and
13,648 without. That step was taken out.

Hold buffers
------------

Hold buffers stay in the thousands, against the aim of a few hundred, and
the clock's spread is not the cause. Before the tree stage's repair, the
ends within the 10 ps hold margin at FF were:

==================================== =============== ===============
Ends within 10 ps of hold (below 0)  Stock tree      Structure
==================================== =============== ===============
Scan inputs (Q to SI)                7,084 (810)     7,529 (2,532)
Input pin registers                  1,589 (1,560)   1,583 (1,552)
Other register inputs                359 (30)        399 (66)
Slice inputs                         587 (274)       97 (13)
Outputs (egress)                     0               449 (109)
All                                  9,619 (2,674)   10,057 (4,272)
==================================== =============== ===============

- Scan shift paths are timed at the core clock here and have only a
  flop's clock to output against 8 ps of uncertainty and the hold time.
  Most sit within the margin whatever the tree. The structure has more of
  them below 0: the chains, stitched by place, cross between gated groups
  that lie interleaved, the eight gather gates of the soft-buffer engine
  and the ``cb_`` links' port and skid gates above all. Their registers
  share the clock only up to the leaf buffer that feeds both gates, so 5%
  OCV counts on about 130 ps each side at FF.
- The input pin registers miss by 20 to 60 ps in both: the minimum input
  delay is 0 from the registers' mean, and 5% OCV on a latency of about
  300 ps at FF costs some 30 ps that the common path does not give back.
  The latency is bounded as above.
- The egress outputs miss hold where the stock tree met it. Their
  registers come early at FF against the reference register that the
  constraints pick near the mean. On the final structure the worst read
  (``egress_data[514]``, -6.8 ps) launches from column 3 against
  ``g_column[1].u_cb_link.skid_data[113]`` in column 1. The two share only
  the spine's root, so only 4.5 ps of the derates come back.

Open
----

- Hold buffers: scan paths between interleaved gated groups, input pin
  registers and egress outputs, as above. Stitching each chain within a
  gated group would take most of the first kind. Not tried here.
- At global route the repair's full second route moves the clock nets
  again, and the link gates' branches at the band's foot come out up to
  40 ps late: all registers 72 ps apart, port registers 25 ps.
- Registers are 33.6 ps apart at FF after the tree against 28.2 ps at SS,
  since the trim works at SS only.
- The structure has more clock buffers than the stock tree (1,780 against
  1,059 at the tree), from the separate trees behind the gates. Clock power
  was not measured.
- After the detailed route the slices' registers stand 27 to 50 ps after
  the band's mean and the port registers 32.2 ps apart at SS (above).
- Not run on this structure: final fixes, the final layout, sign-off, flat
  timing. Every figure here is from the flow's own timing, on placement or
  global route estimates or the router's extraction, with the slices'
  views.
