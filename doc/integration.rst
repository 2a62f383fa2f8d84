Pearlite-HARQ integration notes
===============================

``harq_top`` is a hard macro of 868.32 x 434.16 um in ASAP7 that sits between the demapper and the LDPC
decoders, with one clock, ``clk``, at 1.35 GHz in operation and 200 MHz in scan shift. Every signal pin is
on the north edge, on M5 and M7. Signals route on M1 to M7, and M8 and M9 carry only VDD and VSS. The ports
and their behaviour are given in the Pearlite-HARQ interface specification, and these notes add what the
chip needs around the macro.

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

The layout carries no bump or pad layer. The chip's bump plan must place a bump of the right net over each
site, or the top's drop must be analysed again with the chip's sites. The top's share of the static IR
budget is 2.0% of the supply from these sites inwards, and a slice's is 1.0% from its own pins. Both count
from an ideal supply at the sites, so the drop in the bumps and the package is in neither. ``make bumps`` writes the feed points into the top's sign-off
configuration from the mesh settings.

Reset of the memory bridge
--------------------------

``rst_n`` makes the block forget every read and write that it has issued on the soft-buffer links.
Within three edges of ``rst_n`` falling, ``sbr_rready`` and ``sbw_bready`` fall, so read data and write
responses still owed would wait at the pins and arrive later at a block that no longer expects them. The
memory bridge's side of both AXI links (``sbr_`` and ``sbw_``) must therefore be reset by the same
``rst_n``, so that no transaction survives the reset on either side. No valid or ready output of the block
rises until 16 edges after ``rst_n`` rises, so the bridge has that long to leave its own reset. The reset
sequence is given in the Pearlite-HARQ interface specification, section Reset.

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
     - Input
     - Output
   * - Ingress
     - ``ingress_*``
     - func
     - 275 ps
     - 275 ps
   * - Soft-buffer read and write
     - ``sbr_*``, ``sbw_*``
     - func
     - 300 ps
     - 300 ps
   * - Egress
     - ``egress_*``
     - func
     - 320 ps
     - 320 ps
   * - Reset and scan
     - ``rst_n``, ``scan_*``
     - func
     - 30% of the period (222.2 ps)
     - 30% of the period (222.2 ps)
   * - Every port
     - all
     - shift
     - 30% of 5 ns (1,500 ps)
     - 30% of 5 ns (1,500 ps)

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. ``rst_n`` reaches only
the first flop of the reset synchronizer, so it has no hold requirement. The ECO revision's constraints
raise the soft-buffer budget to 385 ps and the egress output budget to 335 ps. Its sign-off configuration
and limits are not in the repository yet.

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

The Makefile builds the views below from a clean checkout. The slice reaches GDS with ``make slice-final``.
The top stops at global routing (``make route``). It has no detailed route, so its final views are open.

.. list-table::
   :header-rows: 1

   * - View
     - harq_slice
     - harq_top
   * - GDS
     - merged GDS of the final layout
     - open
   * - Netlist
     - synthesized netlist, final netlist without fillers
     - synthesized and placed netlists (final netlist open)
   * - SPEF
     - one extraction, written for SS, TT and FF
     - open
   * - LEF
     - abstract of the routed slice
     - open
   * - Liberty
     - timing models at SS, TT and FF from the routed slice
     - open
   * - SDC
     - constraints by mode
     - constraints by mode, base and ECO revision
   * - Limits
     - the specification's limits
     - the specification's limits

The SRAMs of the kit have no layout, so each stays an empty cell in the slice's GDS. The ECO revision has
its constraints only. ``make check-scan`` writes the length of every scan chain of the placed top, which
says whether a chain inverts.
