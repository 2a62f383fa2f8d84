Register stages on the top's slice links
========================================

The first routed top (run record "Top from global route to GDS") misses setup
by up to 193 ps on links that run 300 to 500 um in one cycle: the slices'
``wb_``, ``eg_`` and status outputs into the band, the parser's output to the
far columns' ``cb_`` links, and the R pin register to the column copies. We
gave each link one more register stage in the RTL and took the top to its
global route. The RTL is kept off ``main`` (commits aca0717 to d7bdb7a on
branch ``exp``), because the layout came out worse.

The stages
----------

- a port stage in each slice column (``g_column[c].u_column_port``): a skid
  buffer with registered ready on each slice's ``wb_`` and ``eg_`` link, and
  one register on ``st_idle``, ``st_combining``, ``st_phase``, ``st_error[0]``
  and ``pf_credit``;
- one shared ``cb_`` stage (``u_cb_stage``) between the dispatcher and the
  four column links;
- a copy of the R pin register for each half of the band
  (``u_io_regs.g_half[h]``) ahead of the column copies.

They add 5,375 registers, lengthen the top's chains to 3,614-3,616 flops,
and bring a beat to the farthest staging SRAM in cycle 7 of its pin. The top
bench passes with the workload at 109.1 LLRs a cycle, the top equivalence
proves, the top mutants fall from 25 to 24 of 30 (one survivor needs a bench
case with eleven blocks in flight before a flush).

Layout
------

======================================== =========== =========== ========
Top, RTL of d7bdb7a                      Setup WNS   TNS         Hold
======================================== =========== =========== ========
Placed, port stages free (07:25)         +48.0 ps    0           -4.8 ps
Placed, port stages in the link strips   -149.3 ps   -0.50 ns    -3.9 ps
Global route, first (ports free)         -538.2 ps   -160.8 ns   -102.3 ps
Global route, after repair               -319.3 ps   -31.2 ns    -6.3 ps
Same, then wire-length repair at 150 um  -218.4 ps   -92.3 ns    -
======================================== =========== =========== ========

Fenced in the link strips (56 rows, to 196 um of the slice), the port
stages put the band's ready at the far end of a long wire in front of the
skid buffers' 130 output enables, and the shared ``cb_`` stage landed far
from column 3 (-149 ps at placement). Left free, the placer drew the port
stages into the band, so each slice's outputs ran the whole distance to them
in one cycle, as before. On the global routes the worst paths are single
segments of 70 to 85 fF behind a BUFx5 or BUFx10, with 440 to 530 ps of wire
delay, where a net climbs from the band's foot over a north slice to a south
slice's pins or runs along the foot:

.. code-block:: text

   76  -319.3  u_slice#/wb_data[]             -> g_column[].u_column_port...u_wb.out_data[]
   52  -314.6  u_slice#/eg_data[]             -> g_column[].u_column_port...u_eg.out_data[]
  229  -205.6  u_io_regs.g_column[].read_data -> u_slice#/pf_data[]
  131  -204.7  u_cb_stage.out_data[]          -> g_column[].u_cb_link.cb_data[]

   load_slew199683/Y (BUFx5)   83.76 fF   70.1 ps
   load_slew213423/Y (BUFx2)    5.10 fF  528.5 ps   -> u_slice5/pf_data[216]

The column copy to a south slice's ``pf_data`` passed on the first routed
top and fails here: the foot of the band, where every slice link turns from
M7 over the north slices to the band's horizontal layers, is more crowded
with the stages (congestion map ``harq_top_link_stages_congestion.png``,
busiest gcell 144% of its tracks, 4 gcell edges of overflow as before). The
clock tree adds about 100 ps of skew between the band's centre and its ends
against the far columns. A wire-length repair at 150 um on the routed
database took the worst path to -218 ps but tripled the TNS. The detailed
route was stopped.

What follows: the stages need the floorplan to give them room at the right
place (the port stages between the slices' pins and the band, not in the
crowded foot), and the long nets need repeaters placed along their real
routes, before the RTL change is worth landing. Not run: detailed route,
final fixes and sign-off on this RTL.
