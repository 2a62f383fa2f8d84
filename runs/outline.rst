Outlines at the start utilization
=================================

The slice's outline of 192.24 x 142.56 um came from the plan's estimate of
36,000 cells. The netlist has 47,932 (run of 09:51), and the slice started at
71.5% (cells with their scan flops, taps and SRAMs over the core, as sign-off
counts a layout), against the specification's start of 62%. We sized both
outlines again from that netlist.

Slice
-----

The floorplan database holds, over the core:

=============================================== ==============
Item                                            Area um2
=============================================== ==============
Cells of the netlist, scan flops swapped in     7,328.4
Taps (4,718)                                    137.6
Seven banks, four staging and two write-back    11,893.4
SRAMs
Sum                                             19,359.4
=============================================== ==============

At 62% the core needs 19,359.4 / 0.62 = 31,225 um2. The shape comes from the
top. With two rows of four slices under the band, channels of 10.8 um
between the slices, between the rows and at both ends, and 1.08 um core
margins, the top is 4w + 56.16 wide and 2h + 123.12 tall, where the band
keeps its 110.16 um (below). The 2:1 outline then asks for w = h + 47.52.
With the slice's core margins (0.432 and 0.54 um),
(h + 46.656) x (h - 1.08) = 31,225 gives h = 155.5 um. The height is a
whole number of rows and M5 tracks (2.16 um steps) and the width a whole
number of sites and M5 tracks (0.432 um steps):

============================ ======================= =======================
Figure                       Before                  Now
============================ ======================= =======================
Slice outline                192.24 x 142.56 um      203.04 x 155.52 um
Slice core                   27,075.9 um2            31,224.1 um2
Start utilization            71.5%                   62.0%
Bank pin channels            18.58 um                21.28 um
Top outline                  816.48 x 408.24 um      868.32 x 434.16 um
Band                         110.16 um               110.16 um
End spaces beside the        6.5 um                  11.0 and 10.6 um
slice columns
============================ ======================= =======================

The macro arrangement is the plan's: the seven banks along the south edge
in back-to-back pairs, mirrored then upright, with the row filling the core
width, and the staging and write-back SRAMs in facing pairs along the north
edge, flush with the east end, under the ``pf_`` and ``wb_`` pins. The wider
core widens the bank pin channels from 18.58 to 21.28 um, which is room for
the SRAM inputs' hold buffers.

Top
---

The band's height is that of the design review's busiest cut: about 2,900
horizontal wires once the ECO routes egress west, on M4 and M6 (20.8 and
15.6 tracks per um) at 72% use, 2,900 / (36.4 x 0.72) = 110 um. The 2:1
outline of 868.32 x 434.16 um is a whole number of rows and of 0.432 um
columns, and the columns of slices stand centred on the 0.432 um grid, which
leaves 11.0 um at the west end and 10.6 um at the east. The pins keep their
rule (one pitch, clock group at mid-edge, a free span as wide as egress at
the west end), which now gives a pitch of 0.196 um. The global route of the
top (Global route of both levels) confirms the band at both egress pin
positions.

Checks
------

The floorplan check now counts taps in the start utilization, as sign-off
does. On a floorplan made at the old outline from the same netlist it gave
``FAIL utilization: 71.5% at the start``; on the new slice it gives
``PASS utilization: 62.0% at the start (the specification's 62%, within 2
points)``. Its keep-out test now allows a cell that lies exactly at the halo's
distance (0.54 um), which it had counted as inside by rounding: 858 taps of
the top's first row above the slices failed so.
