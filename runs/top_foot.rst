The band's foot, the far row's links and scripted repeaters
===========================================================

The scripts of this record (``flow/link_places.tcl``, the reworked
``flow/link_repeaters.tcl``, the floorplan check's ``channel_cells`` item)
stay on branch ``foot`` of the repository and are not part of the main flow,
because none of its global routes came free of overflow or near the period
(see the end). ``flow/foot_usage.py`` is in the main tree.

The first routed top stopped with 6,517 router violations at the foot of
the band and missed setup by 193 ps (run record "Top from global route to
GDS"). Every column's link registers were fenced in one strip 48 rows tall
at the foot, where the north slices' pin escapes, the far row's M7 nets and
the band's horizontal buses meet, and the repair strung runs of small
buffers along the long links. This record covers the rework of the foot and
of the repeaters, first on main's RTL and then on the RTL that feeds the
column copies of the read data straight from the ``sbr_rdata`` pins.

The foot by column and layer
----------------------------

``flow/foot_usage.py`` counts the route guides that run at least two gcells
along a layer in each gcell of the foot, as the congestion map does, and
gives each layer's share of its tracks by slice column: the mean over the
column and the worst gcell row. The straps are not taken off the tracks. On
the first pass's global route (run of 01:55), in the band's first 13 um:

.. code-block:: text

   column  x um                      M2 H          M3 V          M4 H          M5 V          M6 H          M7 V
   0         12.1- 215.1     34.9/ 45.9%   36.7/ 59.1%   52.6/ 63.9%   33.3/ 46.1%   46.0/ 63.4%   34.0/ 42.3%
   1        225.9- 429.0     63.2/ 78.2%   62.0/ 86.3%   83.5/ 90.3%   53.3/ 73.5%   72.5/ 92.1%   53.5/ 69.6%
   2        439.8- 642.8     67.6/ 80.7%   59.0/ 81.9%   86.2/ 92.3%   52.9/ 70.2%   75.4/ 94.4%   55.4/ 69.3%
   3        653.6- 856.7     52.0/ 63.2%   46.6/ 65.6%   70.6/ 77.3%   41.5/ 55.1%   63.1/ 80.4%   43.8/ 53.0%

The horizontal buses on M4 and M6 over the two middle columns took 84 to 86%
and 73 to 75% of their tracks, the columns where the router left most of its
violations. The vertical layers stayed near half.

The fix
-------

- Link registers by script (``flow/link_places.tcl``). Each register of a
  column's ``cb_`` link and read-data copy that drives a slice pin, through
  its QN inverter, stands at the x of that pin, column by column from the
  band's foot. Each takes half of its row, so a cell's width stays free
  beside it for the wires from the rows above and from the buses. The 1,026
  to 1,028 registers at the pins fill 19 rows, the 513 to 515 skid registers
  that feed them 19 rows above, so a field is 10.8 um tall against the
  fence's 13 um, and the registers sit within one slot of their pins.
- Horizontal buses above the fields. The global route keeps 30% of M4 and M6
  over each field (``set_global_routing_region_adjustment``), so that the
  buses pass above the registers and not through them.
- Far-row repeaters. Every output of a south slice gets a BUFx12f at its pin
  in the channel between the rows (840, in 14 rows of the channel), from
  which the net runs up M7 over the north slice. An exclusive group keeps the
  channel for them: a hard blockage would do the same, but the legalizer's
  check refuses the fixed taps and repeaters under it. Repair put its
  buffers on those nets into the same group, 1,453 of them in the channel on
  the first try, so the flow now takes them out of the group before the last
  legalization, and gives each far-row link a repeater where it enters the
  band and one every 150 um from there (1,331 on 840 links).
- Link repeaters along the route. A link's repeaters stand on the route that
  it takes, up from its lower end and along the band at its upper end's
  height, one every 150 um, and only in band rows above the foot; a route
  over a slice or through the foot gets none there.
- Read data. Each ``sbr_rdata`` pin drives the four column copies. It gets a
  chain of repeaters for each column, down to 40 um above the foot, along the
  band and down to the copies (3,301 repeaters in 1,548 chains).

Pitch and size
--------------

We took each buffer's delay at 40 ps input slew from the SS Liberty tables,
fitted it as an intrinsic delay plus a drive resistance times the load, and
added the wire's Elmore delay with the platform's layer values (M6:
0.0119 kohm and 0.176 fF per um). The delay per 100 um against the spacing:

========================= ======= ======= ======= ============
Cell (SS)                 100 um  150 um  200 um  best
========================= ======= ======= ======= ============
BUFx6f LVT                47.7    42.6    41.9    190 um, 41.9
BUFx12f LVT               42.3    37.2    36.4    190 um, 36.4
BUFx24 LVT                50.2    41.4    38.9    225 um, 38.6
BUFx12f SLVT              36.4    33.0    33.1    170 um, 32.8
BUFx16f SLVT              38.7    34.0    33.5    185 um, 33.4
========================= ======= ======= ======= ============

A BUFx12f SLVT every 150 um takes 33 ps per 100 um on M6 (31 on M7, 44 on
M4), within 1 ps of its best spacing. The read data's farthest copy, about
600 um from its pin, then needs about 200 ps plus the pin's and the
register's share, inside the 300 ps that the revision's input delay of 385
ps leaves.

Runs
----

On main's RTL the placement with the link registers at their pins and the
far-row repeaters read +33.9 ps (run of 16:11), against +51.3 ps with the
fence. The floorplan check's new item passed: 840 far-row repeaters and no
other cell below the band.

On the RTL of f8a4cbf (read data in five cycles) the first placement read
-11.5 ps on ``sbr_rdata`` to column 3's copy (run of 16:22): repair had sized
the chains' BUFx12f down to BUFx2 to BUFx4 and added buffers for wire
length. With the scripted repeaters kept, the read data met at placement
and five controls from the band to the far slices led at -40.3 ps
(``u_forward.pf_valid`` to ``u_slice1/pf_valid``, ``wb_ready``, ``eg_ready``;
run of 16:29). The clock tree of that run gave +10.1 ps and hold +9.9 ps
with 19,418 hold buffers.

The first global route of that run, with 70% of M4 and M6 taken away over
the link fields, overflowed on 7,700 gcell edges and read -442.9 ps. The
fields' boxes were also wrong: a few link registers that the placer places
(``in_ready`` and the skid valid) stretched column 3's box over 433 to 831
um. The run stopped when the link repeaters tried to insert a buffer in
front of a scripted repeater (RSZ-3017), which they now leave alone. With
the boxes taken over the registers less the outer 1% and 40% taken away,
the global route of 17:28 gave:

.. code-block:: text

   link field 1: M4 and M6 at 60% of their capacity over 225.56 325.62 399.55 336.96 um
   incremental route: 119 congested gcell edges, 0 allowed
   link repeaters: 283 links over 150 um, 202 buffers taken out, 263 repeaters of BUFx12f_ASAP7_75t_SL
   [INFO GRT-9038] Overflow: 221 tracks on 215 gcell edges, 14 edges short of tracks.
   worst slack max -136.43
   tns max -28951.29
   worst slack min -9.90

The foot, in the band's first 13 um:

.. code-block:: text

   column  x um                      M2 H          M3 V          M4 H          M5 V          M6 H          M7 V
   0         12.1- 215.1     40.6/ 51.4%   33.1/ 48.2%   51.8/ 59.3%   19.2/ 32.2%   44.3/ 62.8%   14.7/ 40.6%
   1        225.9- 429.0     59.6/ 74.6%   50.1/ 62.4%   62.6/ 84.4%   30.1/ 34.9%   52.3/ 83.1%   26.1/ 43.7%
   2        439.8- 642.8     60.5/ 76.1%   50.1/ 60.5%   65.3/ 87.3%   31.1/ 36.6%   55.0/ 85.0%   26.3/ 46.8%
   3        653.6- 856.7     38.5/ 57.0%   37.2/ 50.6%   50.0/ 70.7%   22.8/ 35.6%   43.2/ 70.0%   20.7/ 42.3%

Every column's mean now stays under 70% on every layer, and the gcells of
the foot over a layer's tracks fell from 11,084 to 1,041. The worst rows,
84 to 87% on M4 and M6 over the middle columns, are the top rows of the
fields, where the buses now run. The congestion map
(``harq_top_congestion.png``) shows the foot's stripe gone and the buses
spread over the band's lower half, busiest gcell 124%. The 215 edges of
overflow all lie in the middle columns' fields (y 320 to 340 um, x 400 to
600 um), where the cut left too few tracks for the fields' own wires.

Grouped by start and end, the misses of that route:

.. code-block:: text

   ends   worst   start -> end
    506  -136.4   sbr_rdata[] -> u_io_regs.g_column[].read_data[]
     29   -79.7   u_ingress_parser.u_output.out_data[] -> g_column[].u_cb_link.cb_data[]
     26   -62.8   u_softbuf_engine.g_gather[].u_gather.pipe_valid -> u_softbuf_engine.u_writer.core_aw_addr[]
    174   -42.2   u_softbuf_engine.g_gather[].u_gather.pipe_valid -> u_softbuf_engine.u_writer.core_w_data[]
     68   -30.3   ingress_data[] -> u_io_regs.u_ingress.out_data[]

The worst path, ``sbr_rdata[24]`` to column 3's copy, takes 418 ps from the
pin for about 500 um: three of the chain's BUFx12f, one buffer that repair
put in for wire length at the pin and three that it put between the
repeaters on the routes (BUFx2 to BUFx4, 60 to 89 ps each). Its capture
clock also arrives 104 ps before the registers' mean, from which the input
delay counts (501 against 605 ps of latency), which the clock structure
sets and this work does not change. The next run keeps repair off the
chains' nets and takes 30% of M4 and M6 over the fields.

The egress nets routed at the ECO's west position on that global route
(``make build/flow-harq_top/grt_egress_west.def``) keep 2 tracks of
overflow on 2 gcell edges of M6; their map is
``harq_top_egress_west_congestion.png``. That route has no repair, so its
timing (-2,024 ps on unbuffered egress pin nets) says nothing of the ECO.

With repair kept off the chains' nets and 30% of M4 and M6 taken away over
the fields (run of 17:37), the placement read +35.9 ps, the clock tree +14.3
ps with hold +9.8 ps, and the floorplan check passed all 18 items (840
far-row repeaters and nothing else below the band, chains of at most 3,439
flops). The global route gave:

.. code-block:: text

   incremental route: 8 congested gcell edges, 0 allowed
   link repeaters: 24 links over 150 um, 63 buffers taken out, 12 repeaters of BUFx12f_ASAP7_75t_SL
   worst slack max -85.87          (after the link repeaters, before their repair)
   incremental route: 128 congested gcell edges, 10 allowed
   overflow after the repair's incremental route: every net is routed again
   [INFO GRT-9038] Overflow: 175 tracks on 162 gcell edges, 6 edges short of tracks.
   worst slack max -396.15
   tns max -5040.61
   worst slack min -2.47

.. code-block:: text

   ends   worst   start -> end
     30  -396.1   u_io_regs.g_column[].read_data[] -> u_slice#/pf_data[]
    167   -57.5   sbr_rdata[] -> u_io_regs.g_column[].read_data[]
     15   -31.3   u_ingress_parser.u_output.out_data[] -> g_column[].u_cb_link.cb_data[]
     56   -26.2   u_softbuf_engine.g_gather[].u_gather.pipe_valid -> u_softbuf_engine.u_writer.core_w_data[]
     21   -12.0   egress_ready[] -> u_egress_packer.g_stream[].u_port.out_data[]

The TNS fell from 28.95 to 5.04 ns and the read data's worst from -136.4 to
-57.5 ps, but the full route that follows the last repair gave 30 nets from
the column copies to the south slices' ``pf_data`` new paths with slews up
to 1,298 ps at the slice pin, each behind the chain of two to four BUFx4
hold buffers that the clock tree's hold repair put after the copy (u_slice5
``pf_data[65]``, 431 ps of wire). This full route when the incremental one
keeps more than 10 congested edges is the flow's, from the first pass, and
the same thing was seen then (-95 to -382 ps, run of 09:10). The remaining
overflow still lies in the middle columns' fields (y 320 to 340 um, x 400
to 600 um, 162 edges), so the fields' own wires, with the hold buffers that
stand among them, need more than the cut leaves. The foot itself:

.. code-block:: text

   column  x um                      M2 H          M3 V          M4 H          M5 V          M6 H          M7 V
   0         12.1- 215.1     40.9/ 55.3%   31.1/ 48.0%   56.7/ 65.7%   19.4/ 32.5%   48.8/ 68.5%   17.2/ 39.7%
   1        225.9- 429.0     57.9/ 73.8%   48.4/ 66.5%   66.3/ 80.8%   29.5/ 34.9%   57.8/ 83.9%   25.2/ 43.9%
   2        439.8- 642.8     61.4/ 76.3%   49.9/ 64.8%   69.2/ 85.6%   32.6/ 37.1%   60.1/ 84.7%   27.4/ 47.0%
   3        653.6- 856.7     29.8/ 49.9%   32.1/ 48.7%   46.4/ 65.4%   20.1/ 34.7%   44.4/ 74.8%   20.3/ 42.1%

The overflow fell as the cut fell: 15% taken away (run of 18:05, same
placement and clock tree) gave 112 tracks on 101 edges, -161.7 ps, TNS -4.54
ns and hold +5.5 ps. The foot's means stay under 70% except M4 over the
middle columns (73.0 and 75.5%); the worst rows reach 81 to 85%:

.. code-block:: text

   column  x um                      M2 H          M3 V          M4 H          M5 V          M6 H          M7 V
   0         12.1- 215.1     38.9/ 53.8%   30.4/ 47.9%   59.6/ 72.2%   18.9/ 32.1%   51.2/ 72.3%   17.5/ 39.7%
   1        225.9- 429.0     56.5/ 72.6%   46.3/ 63.4%   73.0/ 81.9%   29.5/ 35.1%   61.5/ 83.3%   25.5/ 42.1%
   2        439.8- 642.8     59.7/ 75.4%   46.9/ 63.0%   75.5/ 85.3%   31.7/ 36.3%   63.5/ 81.8%   27.5/ 45.6%
   3        653.6- 856.7     29.7/ 49.9%   31.9/ 47.0%   50.1/ 63.8%   19.4/ 36.2%   47.4/ 75.1%   20.9/ 41.6%

.. code-block:: text

   ends   worst   start -> end
     34  -161.7   u_io_regs.g_column[].read_data[] -> u_slice#/pf_data[]
     26   -51.3   u_softbuf_engine.g_gather[].u_gather.pipe_valid -> u_softbuf_engine.u_writer.core_aw_addr[]
    128   -46.3   sbr_rdata[] -> u_io_regs.g_column[].read_data[]
     12   -43.1   u_ingress_parser.u_output.out_data[] -> g_column[].u_cb_link.cb_data[]

The worst path is again a column copy into a south slice's ``pf_data``:
``u_io_regs.g_column[1].read_data[135]`` drives ``u_slice3/pf_data[135]``
through its QN inverter alone (INVx1), and the net that the last full route
gave it takes 360 ps with a slew of 1,083 ps at the pin. The far row's
inputs (``cb_`` and ``pf_`` from the link fields) have no scripted driver:
the far-row repeaters stand only on the south slices' outputs. They need one
as well, a strong repeater where the net leaves the field for M7, before the
foot and the global route can be judged on timing.

With no cut at all (run of 18:18) the global route kept 107 tracks on 82
edges, -161.6 ps, TNS -6.15 ns and hold -2.7 ps, with M4 over the middle
columns at 75 to 76% of the foot. The overflow therefore comes mostly from
the fields' own wires and the hold buffers among them, not from the cut. The
settings keep 15%, the run whose congestion map is committed.

What stands
-----------

- No global route here is free of overflow (best 107 tracks on 82 edges) or
  within 5% of the period (best -161.6 ps), so the detailed route was not
  run, and the router's count at the foot is not known for this layout.
- The far row's inputs need scripted drivers (see above); the read data's
  chains miss by 46 to 58 ps at the base's 300 ps input delay, so about 131
  to 143 ps at the revision's 385 ps, of which about 100 ps is the early
  capture clock of the column copies.
- Not run: detailed route, final fixes, sign-off and CI on this branch.
