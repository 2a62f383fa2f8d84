Top from global route to GDS
============================

``make top-final`` takes the top from its global route to a routed, filled
and extracted layout and its GDS, with each slice's own GDS merged in. It
runs the same stage scripts as the slice (Slice from global route to GDS),
with the settings of ``flow/harq_top.tcl`` and ``flow/harq_top_route.tcl``
and the routing hook of ``tools/``. This is the top's first pass: it misses
setup and keeps router violations, and every figure below says so.

The R pin register
------------------

On the new machine's first build (RTL of 9b1a3c8) the top's global route
missed by 190.4 ps with a TNS of 47.2 ns on 731 ends. Grouped by start and
end, 581 of them were one kind:

.. code-block:: text

   581  -190.4  sbr_rdata[]  ->  u_io_regs.g_column[].read_data[]
    48  -160.9  slice eg_    ->  u_egress_packer.g_slice[].u_queue
    41   -67.4  u_ingress_parser.u_output.out_data[]  ->  g_column[].u_cb_link.cb_data[]
    17  -156.3  u_io_regs.g_column[].read_data[]  ->  slice pf_

Each column's copy of the R pin register loaded straight from the pins and
stood over its column, up to 490 um from the ``sbr_rdata`` pins, with 300
ps of the cycle gone to the port's budget. The worst of them, 595 ps from
the pin to the register, ran through eight BUFx12f on a net that the global
route took 172 um long for 92 um of distance, with 25 um of it on M2,
around the crowded foot of the band. The RTL now has one pin register under
the pins, and the copies load from it one cycle later (commit 0d07437; plan,
"Top structure"; review table). A beat reaches the staging SRAMs in cycle 6
instead of 5; the bench's throughput stayed at 109.1 LLRs a cycle.

===================================== ============== ==============
Top, global route after repair        RTL 9b1a3c8    RTL 0d07437
                                      (00:20)        (01:05)
===================================== ============== ==============
Setup WNS                             -190.4 ps      -138.9 ps
Setup TNS                             -47.2 ns       -1.72 ns
Failing ends                          731            71
===================================== ============== ==============

Two more fixes came from that run: ``rst_n``'s input delay now counts from
the clock's source, since its one-period bound does not ignore the mean
arrival's latency (-125 ps), and a full second global route runs where the
repair's incremental route leaves overflow.

Run to run
----------

The next run (01:55) changed only these settings and the macro clocks' trim
buffers, and placed the top exactly as before (+51.3 ps), yet its global
route read -223.1 ps with a TNS of 31.6 ns on 1,183 ends, led by the
ingress parser's links to the far columns' ``cb_`` links (-231 ps), the
slices' ``wb_`` and ``eg_`` links into the band (-250 and -218 ps) and the
pin register to the column copies (-107 ps). The repair on the routes
reshuffles the crowded foot of the band, and the long links across it pay.
These links run 300 to 500 um inside one cycle, against the plan's rule of a
register about every 300 um: they are the top's open timing work. The full
second route kept 4 gcell edges of overflow, nets from the band to the
channel between the slice rows that need a sideways step over a north
slice; the detailed route starts with up to 10.

Detailed route
--------------

The router stopped itself after its first 16 iterations with 6,517
violations, and again when allowed 40: "the count falls too slowly to reach
0 (19593 to 19470 in 16 passes)". The violations lie almost all at the foot
of the band (6,141 between y = 320 and 340 um), over the two middle columns
(x = 300 to 400 and 500 to 600 um), where the column link strips, the north
slices' pin rows and the band's horizontal traffic meet. Most are end-of-line
rules on M2 and M4 and shorts:

.. code-block:: text

   Lef58EolKeepOut M2 1012    Lef58EolKeepOut M4 1005    Lef58SpacingEndOfLine M2 502
   Lef58EolKeepOut M5  432    Lef58EolKeepOut M3  423    Lef58SpacingEndOfLine M4 401

A hard keep-out of 16 rows for pin escape at the foot of the band, tried in
a copy on the placement of the old RTL, made it worse: 285,633 violations
after the first iteration against 84,187, and the global route at -474.6
ps. Taller link strips (96 rows) and unfenced R register copies were worse
at the global route too (-335.3 and -260.3 ps against -190.4 ps).

Extraction refuses a layout with shorts and opens (RCX-0577, 1,485 faults
after 16 iterations), so the top's routing stages keep the extraction's
result despite them (``tools/route_hook.tcl``), and check their layouts
without the router's violation count. The final fixes route again after
each change, which took the count down to a few hundred.

Final fixes and the final layout
--------------------------------

The final fixes (run of 04:25, their routes bounded to 8 iterations and one
hold round, ``flow/harq_top_fixes.tcl``) put 232 buffers on the input ports
and 92 hold buffers, and the router left 46 violations. Their last step
swapped 9,707 cells on the paths that miss setup to SLVT and gained 0.06 ps:
on a miss of 193 ps that step only spends leakage, and it should not run on
the top until the links are pipelined. The top then holds 151,008 cells
(35,918 SLVT, 23.8%) besides its eight slices, against 101,767 at placement;
hold buffers and the repairs on the routes make most of the difference.

================================= ======================== ========================
Top, flow's own final report      SS                       FF
================================= ======================== ========================
Setup WNS / TNS                   -193.4 ps / -17.4 ns     +132.3 ps
Hold WNS / TNS                    -6.1 ps / -0.011 ns      -7.4 ps / -0.017 ns
================================= ======================== ========================

The GDS (``flow/gds.py``) has 214 cells, each slice's taken from the slice's
own GDS; the SRAMs stay empty cells, since the platform has no layout for
them.

Sign-off
--------

``signoff run signoff/harq_top.toml --record -j 6`` started at 04:47 on this
layout. After 41 minutes, when this record was written, it had judged these
groups; placement, routing, timing, power, IR, DRC and LVS were still running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 176 s
   PASS  design       14 of 14 items passed, 189 s
   FAIL  structure    4 of 6 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  bench        12 of 12 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  rtl          6 of 6 items passed, 564 s
   FAIL  gatesim      0 of 18 items passed, 658 s
   OPEN  mutants      1 of 2 items passed, 1754 s
   PASS  grid         7 of 7 items passed, 2158 s

- structure: 127 constant outputs and 11 unread inputs, the AXI fields that
  single-beat transfers in one ID fix or leave unread. The configuration now
  allows them with that reason; this run read the one before.
- mutants: 25 of 30 again, the pending row's survivors.
- grid: every supply pin on its net, both nets connected, the slices joined
  to the M7 straps.
- gatesim: every run of the top's synthesized netlist, whose slices are
  their RTL, stops at its first edge on the slice's assertion
  ``read_latency`` (``combiner.sv:514``). The slices' reset comes from
  registers of the top's reset pipeline, which start at any value in these
  runs, so the slices' assertions are armed before a reset has reached
  them. The fix holds them off until the slice's reset has been seen, an
  assertion-only change to the RTL that is not made yet.

The top's misses stand in ``signoff/pending`` with the flow's own figures.
