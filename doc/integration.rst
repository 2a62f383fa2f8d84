Pearlite-HARQ integration notes
===============================

``harq_top`` is a hard macro of 868.32 x 434.16 um in ASAP7 that sits between the demapper and the LDPC
decoders, with one clock, ``clk``, at 1.35 GHz in operation and 200 MHz in scan shift. Every signal pin is
on the north edge, on M5 and M7. Signals route on M1 to M7, and M8 and M9 carry only VDD and VSS. The ports
and their behaviour are given in the Pearlite-HARQ interface specification, and these notes add what the
chip needs around the macro.

The macro ships in two revisions with the same RTL, clock tree, slices and outline. The base revision has
egress at the east end of the pin field. The ECO revision moves egress to the west end, ahead of ingress,
for a chip floorplan with the decoders to the west and the memory bridge farther away, and raises the
soft-buffer and egress output budgets to match. Neither revision is signed off yet (see the last section).

Pin map
-------

All pins lie on the north edge (y = 434.16 um), alternating between M5 and M7 at a pitch of about 0.196 um
within a group. Within a bus the bits run from bit 0 in the west, in both revisions. The table gives each
group's span in x, from the final layouts of both revisions.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Base (um)
     - ECO (um)
   * - egress (``egress_valid``, ``egress_ready``, ``egress_data``, ``egress_last``, ``egress_id``,
       ``egress_type``)
     - 1,056
     - 569.00 to 775.70
     - 4.43 to 211.09
   * - ingress (``ingress_valid``, ``ingress_ready``, ``ingress_data``, ``ingress_first``, ``ingress_last``)
     - 516
     - 211.36 to 312.27
     - same
   * - soft-buffer read (``sbr_``)
     - 588
     - 312.49 to 427.47
     - same
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 67
     - 427.69 to 440.60
     - same
   * - soft-buffer write (``sbw_``)
     - 654
     - 440.84 to 568.78
     - same

In the base revision the span west of ingress is kept free, as wide as egress, and in the ECO revision the
93 um east of the write group is empty. Inside the egress group the order is the same in
both revisions: ``egress_valid[3:0]``, ``egress_ready[3:0]``, ``egress_data[1023:0]``, ``egress_last[3:0]``,
``egress_id[11:0]``, ``egress_type[7:0]``, each from bit 0.

Power and bump sites
--------------------

The supply pins are the M9 straps of the top's mesh. They run north to south over the core's height in
pairs, 3.2 um wide and 1.0 um apart, the VSS strap of each pair to the west. There are 80 pairs at a pitch of
10.8 um, with strap centres at x = 11.08 + 10.8k um for VSS and 15.28 + 10.8k um for VDD (k = 0 to 79).
The regular M8 pairs under them, 1.6 um wide, run west to east at the same pitch, from y = 11.08 um.

We model the chip's flip-chip bumps at the crossings of every fourth M9 pair and every fourth M8 pair, one
site every 43.2 um in both directions. The rows start at the third M8 pair, so that one row lies over the
foot of the band, where the top draws the most current. The pitch is derived in the Pearlite-HARQ design plan, section Power.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Site centres
     - x = 13.18 + 43.2k um (k = 0 to 19), y = 33.98 + 43.2j um (j = 0 to 9)
   * - Net
     - VDD where k + j is even, VSS where it is odd
   * - Sites
     - 100 VDD, 100 VSS
   * - Pad
     - 16 x 16 um, centred between the two straps of its pair
   * - Feed points in the static drop
     - 4 a pad on its own net's M9 strap, 4 um apart, over the 16 um under the pad

The block's power is 1,035.2 mW at TT in the top's sign-off run of 07:19 on the base revision (24 Dec), with
the activity of the sustained workload of the top's testbench; 856.8 mW of it is inside the eight slices.
The figure is an estimate, because the SRAMs' models are typical only. The SRAMs are taken at their stated
power: 2.4 mW for each 256x128 and 0.9 mW for each 256x34 or 128x64, 177.6 mW for the 104 SRAMs. The ECO
revision adds, removes or resizes about 9% of the top's cells and none in the slices, and its power was not
computed separately.

The layout carries no bump or pad layer. The chip's bump plan must place a bump of the right net over each
site, or the top's drop must be analysed again with the chip's sites. The top's share of the static IR
budget is 2.0% of the supply from these sites inwards, and a slice's is 1.0% from its own pins. Both count
from an ideal supply at the sites, so the drop in the bumps and the package is in neither. ``make bumps`` writes the feed points into the top's sign-off
configurations of both revisions from the mesh settings. On the base revision the top's drop from these
sites was 9.79% on VDD and 10.82% on VSS on the first mesh (sign-off run of 07:19), and is 4.74% and 5.53% with
the present mesh on a candidate of the same routed top (ir run of 17:41), over its 2.0% share. It is open.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.35 GHz in operation and carries the tester's 200 MHz clock in scan
shift, and the block's clock tree starts at its pin. ``rst_n`` is asynchronous and active low, and is
synchronized inside the block by two flip-flops. It must stay low for at least 8 cycles of ``clk``, and
``clk`` must run while it is low. No valid or ready output rises before the 19th rising edge after
``rst_n`` rises (2 edges in the synchronizer, 16 in the port gate, 1 in the output register), and
``ingress_ready`` rises at that edge.

Read latency of the memory bridge
---------------------------------

To sustain 108 LLRs a cycle, the memory bridge must answer each soft-buffer read within 169 cycles,
counted from the rising edge that transfers the AR to the edge after which its R beat is valid, when each
UE sends eight consecutive code blocks. A code block whose page-list beat is not in the block's cache of
four beats costs one more round trip, so where every block misses it, as when more than four UEs take
turns, the bridge must answer within 80 cycles. Both figures are for the sustained workload of the
Pearlite-HARQ design plan (section Rates and throughput), with write responses 100 cycles after the
address (run record "Read latency and the sustained rate").

Reset of the memory bridge
--------------------------

``rst_n`` makes the block forget every read and write that it has issued on the soft-buffer links.
Within three edges of ``rst_n`` falling, ``sbr_rready`` and ``sbw_bready`` fall, so read data and write
responses still owed would wait at the pins and arrive later at a block that no longer expects them. The
memory bridge's side of both AXI links (``sbr_`` and ``sbw_``) must therefore be reset by the same
``rst_n``, so that no transaction survives the reset on either side. No valid or ready output of the block
rises before the 19th rising edge after ``rst_n`` rises, so the bridge has until then to leave its own
reset. The reset sequence is given in the Pearlite-HARQ interface specification, section Reset.

Port budgets
------------

The specification's limits give the chip a share of each cycle at every port, counted from the mean clock
arrival at the block's registers. Each budget below is the largest external delay that the block must
accept, and the smallest is 0 at every port.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Mode
     - Base input / output
     - ECO input / output
   * - Ingress
     - ``ingress_*``
     - func
     - 275 ps / 275 ps
     - 275 ps / 275 ps
   * - Soft-buffer read and write
     - ``sbr_*``, ``sbw_*``
     - func
     - 300 ps / 300 ps
     - 385 ps / 385 ps
   * - Egress
     - ``egress_*``
     - func
     - 320 ps / 320 ps
     - 320 ps / 335 ps
   * - Reset and scan
     - ``rst_n``, ``scan_*``
     - func
     - 30% of the period (222.2 ps)
     - same
   * - Every port
     - all
     - shift
     - 30% of 5 ns (1,500 ps)
     - same

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. ``rst_n`` reaches only
the first flop of the reset synchronizer, so it has no hold requirement. The ECO revision's constraints
(``constraints/harq_top_eco.sdc``) set its budgets, and its sign-off configuration
(``signoff/harq_top_eco.toml``) holds the same limits as the base's with the frozen base named in it.

Scan
----

The block has 32 scan chains, from ``scan_in[c]`` to ``scan_out[c]``, each through one slice's chain and
part of the top's flops. In scan shift ``scan_en`` is 1, ``rst_n`` is held at 1 and ``clk`` carries the
200 MHz shift clock. In operation ``scan_en`` must be 0. The two flops of the reset synchronizer are not
scanned.

The chains pass through the flops' inverting outputs, so a chain of odd length delivers its pattern
inverted at ``scan_out``. The lengths below are those of the delivered netlists of both revisions, which
are the same. They were measured by shifting every chain (``make check-delivered``, run of 02:11 on 26 December).

.. list-table:: Scan chain lengths
   :header-rows: 1

   * - Chains
     - Flops
     - At ``scan_out``
   * - 0, 4, 8
     - 3,437
     - inverted
   * - 1 to 3, 5 to 7, 12, 16, 20, 24, 28
     - 3,438
     - as shifted in
   * - 9 to 11, 13 to 15, 17 to 19, 21 to 23, 25 to 27, 29 to 31
     - 3,439
     - inverted

Slice links
-----------

Inside the block, each link between the band and a slice gives the top 450 ps of the cycle and the slice
the other 290 ps, in the slice's constraints (2,000 ps for the top in shift). The slice accepts a minimum
delay of 0 at every input but ``pf_valid`` and ``pf_data``. Their first four groups go from the pins through
one multiplexer into the staging SRAMs, which need 55 ps of hold, so the top guarantees at least 50 ps on
both ports at every slice, in both modes. The broadcast starts at a register of the band, and its
clock-to-output and wire give that delay. The top's timing checks it against the hold arcs of the slice's
timing views.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` write each revision's views into ``build/handoff/base/`` and
``build/handoff/eco/``. The ECO revision is built from the base's final database by ``make eco-final``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``harq_top.gds``, the top with the slices' layouts merged in
   * - LEF
     - ``harq_top.lef``, abstract of the final layout
   * - Liberty
     - ``harq_top_ss.lib``, ``harq_top_tt.lib``, ``harq_top_ff.lib``, each written in a session of its own
   * - Netlists
     - ``harq_top.v`` and ``harq_slice.v``, final netlists without fillers
   * - SPEF
     - ``harq_top_{ss,tt,ff}.spef``, ``harq_slice_{ss,tt,ff}.spef``
   * - SDC
     - ``harq_top_func.sdc`` and ``harq_top_shift.sdc``, the constraints of each mode as the timer reads them
   * - Limits
     - ``signoff/harq_top.limits.toml``, the same for both revisions

The SRAMs of the kit have no layout, so each stays an empty cell in the slice's GDS.

Estimates and open items
------------------------

The kit's SRAM models have one Liberty view, typical only, which the flow and sign-off read at every
corner. Every timing figure through an SRAM, the slices' timing views and the block's power therefore rest
on typical SRAM models and are estimates.

The slice is signed off. The top is not signed off in either revision. On the base revision, the full
sign-off run of the final layout (run of 12:26 on 25 December) passed 26 groups, lvs, drc and routing among
them: setup and hold are met in func at SS, TT and FF and in shift, and the port registers stand within
35.5 ps of their mean clock arrival against 37.0 ps. Column 3's
read data copies still capture up to 35.5 ps after the mean, the most of any port register. Static IR drop
stays open (4.88% VDD and 5.53% VSS against 2.0% on the final layout of 12:26, as on the layout of 04:33).
The ECO revision reached GDS on the first pass's base, with its port paths missing their budgets; on the
later bases its global route missed the egress budgets by 242 to 310 ps and the soft-buffer read inputs by
136 to 218 ps, since the base places the egress port registers under its east pins. Neither revision has
passed a full sign-off run. The run records in ``runs/`` give the figures, and ``signoff/pending`` lists
every open item.
