Macro clocks on the routes
==========================

The slice's SRAM clock pins and the top's slice clock pins hang on the
register tree after the tree is built, each at an offset from the mean
arrival of the flops that feed it (Clock tree of both levels). Until now the
offsets were set on the placement's estimate alone. On the global routes the
register tree came out much later, while the macros' own branches, a few
buffers from a high tree net, barely moved.

Cause
-----

On a fresh build of the slice (RTL of 7429891, ``pf_`` minimum delay 30 ps) the
global route missed setup by 31.9 ps, all on ``pf_valid`` into the staging
SRAMs' address, enable and write-enable pins. The path shows the cause: the
port delay counts from a register clocked at 330 ps, the staging SRAM is
clocked at 224 ps.

.. code-block:: text

   330.46 ^ u_wb.wb_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   450.00  780.46 ^ input external delay
   ...
   965.17 ^ u_stage.g_sram[1].u_sram.u_macro/clk (fakeram7_256x34)
   -31.94   slack (VIOLATED)

In a scratch session on that global route, one register branch was timed on
both estimates. The leaf stages carry the difference:

=============================== ================== ==================
Output                          Placement estimate Global routes
=============================== ================== ==================
``clkbuf_0_clk/Y``              69.6 ps            68.6 ps
``clkbuf_2_1_0_clk/Y``          140.3 ps           145.2 ps
``clkbuf_3_1__f_clk/Y``         188.7 ps           195.0 ps
``clkbuf_leaf_1_clk/Y``         246.7 ps           272.0 ps
=============================== ================== ==================

Fix
---

``flow/macro_clock.tcl`` holds the steps that both stages share. The global
route stage now trims every macro clock pin again on the routes' parasitics,
round by round inside an incremental route: a pin more than 10 ps late moves
its hanging buffer up the tree, and one more than 10 ps early gets one more
buffer. In the slice the flops' mean arrival moved from about 250 ps to
about 312 ps, and every SRAM pin came back within 10 ps of its target.

At the top the far slices could not come early enough even from the tree's
root: down their repeated wires they arrived 350 ps after the pin, where the
-230 ps offset allowed 165 ps. The slices now hang on the clock port's net,
and the register tree waits behind delay buffers between the port and its
first buffer (``macro_clock_on_root``, ``macro_clock_delay_cell``). Eight
BUFx12f gave 143 ps.

========================= ============================ ============================
Top, slice clock pins     Before (run of 00:02)        After (run of 00:20)
========================= ============================ ============================
Offset at the clock tree  -54.4 to -224.9 ps           -226.7 to -235.3 ps
Offset at global route    not trimmed                  -223.7 to -235.5 ps
Registers' mean arrival   393 to 406 ps                563 ps (tree), 614 to 628 ps
                                                       (global route)
Setup WNS / TNS, tree     -59.3 ps / -1.33 ns          -57.9 ps / -0.11 ns
========================= ============================ ============================

Slice runs
----------

=============================== ================= ================= =================
Slice (make slice-final)        pf minimum 30,    pf minimum 30,    pf minimum 50,  
                                no trim (23:59)   trim (00:20)      trim (00:30)
=============================== ================= ================= =================
Setup WNS at global route       -31.9 ps          -4.7 ps           -3.9 ps
Setup WNS, final, SS            -1.4 ps           +1.9 ps           +4.0 ps
Hold WNS, final, SS             +0.7 ps           +13.4 ps          +3.3 ps
Hold WNS, final, FF             +0.6 ps           -9.9 ps (13 ends) +0.1 ps
Router violations               0                 0                 0
=============================== ================= ================= =================

With the trim the staging SRAMs sit at their flops' mean at SS, but at FF
they are clocked up to 39 ps after the mean of the registers, since the
register tree's wires scale less than the buffers of the SRAM branch. Their
inputs straight from ``pf_data`` then missed hold by 9.9 ps with a 30 ps
minimum input delay. The top guarantees 50 ps now (constraints, "PORT
BUDGETS"), which the top's own timing meets against the hold arcs of the
slice's views.

The times are the machine's clock on the day of the runs; every run used 8
threads, except the last, 4.
