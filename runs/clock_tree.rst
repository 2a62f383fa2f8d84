Clock tree of both levels
=========================

``make cts`` builds the tree of each level from its placement
(``flow/cts.tcl``): clock wires estimated as M5, the SRAMs' clock pins taken
off the clock net before the tree and hung on it after, the constraints read
again once ``::clock_tree_built`` is set (port delays then count from the
registers' mean arrival), then ``repair_timing`` of setup (10 ps margin) and
hold (10 ps margin) at the slow and the fast corner together, and a
detailed placement. The top's tree reads the slices' views written from the
slice's tree, which carry the slice's own latency (252 to 281 ps at SS) as
``max_clock_tree_path``. The tree is bounded to 30 ps of skew. The timer's spread of the registers
counts all edges and the derates.

The run of 16:16 in the table of runs:

======================================= =================== ===================
Figure                                  harq_slice          harq_top
======================================= =================== ===================
Clock buffers                           395                 1,285
Insertion delay at the registers, SS    204.8 to 214.6 ps   266.5 to 538.7 ps
Skew by the tree builder                9.8 ps              272.2 ps
Registers apart by the timer            43.9 ps             201.3 ps
Largest slew at a register clock pin    32.7 ps             39.2 ps
Hold buffers added                      4,188               15,417
Setup WNS / TNS after repair            +11.1 ps / 0        -28.8 ps / -0.05 ns
Hold WNS after repair                   -23.7 ps (176 ends) +10.0 ps
Utilization with repair                 64%                 72%
======================================= =================== ===================

SRAM clock pins
---------------

The plan asks for the SRAMs' clock pins about 50 ps after the flops that
feed them. A later capture clock makes an SRAM's hold harder, not easier:
the data leaves with the flops' clock and must stay 55 ps (60.5 ps with the
derate) past the SRAM's edge. We tried both directions on the slice's RTL
of 10:13, with each SRAM hung behind a buffer of its own on the tree net
whose arrival fits its offset:

================================ ===================== ======== ======== ========
SRAM clock against its flops     SRAM pins, measured   Hold     Setup    Hold
                                                       buffers  WNS ps   WNS ps
================================ ===================== ======== ======== ========
+50 ps (the plan), BUFx2         +54 to +102 ps        11,174   +5.2     -66.2
+50 ps, BUFx4                    +69 to +120 ps        11,163   +5.9     -100.2
-50 ps, from the nearest nets    -24 to +13 ps         8,298    +4.1     -25.2
-50 ps, nets up to the root      -47 to +15 ps         4,590    -124.9   +10.0
-50 ps, staging SRAMs 0          -50 to -33 ps,        5,516    +11.6    -28.1
                                 staging -3 to +4 ps
-50 ps, staging SRAMs -20        staging -23 to -21 ps 4,955    +6.9     -32.8
-50 ps for all                   -53 to -37 ps         4,874    -19.6    -16.6
================================ ===================== ======== ======== ========

At +50 ps hold repair found 3,351 ends missing and stopped at its cap of 20%
buffers; 894 of those ends were bank inputs behind ``u_llr.bank_wdata``. At
-50 ps those need nothing. The staging SRAMs are the exception: ``pf_data``
and ``pf_valid`` reach them straight from the pins, 450 ps into the cycle
for setup and 0 ps for hold, so an early clock costs them setup (-19.6 ps
at -50) and a late one hold. The flow clocks the banks and the write-back
SRAMs 50 ps early and the staging SRAMs in step with their flops
(``sram_clock_offsets``). Clocked from the root itself, the SRAMs' buffers
loaded the root net, which delayed the whole tree (the -124.9 ps row), so
the root stays out of the choice.

In the runs of 15:36 and 16:16 the SRAM clock pins came out 40.6 to 59.6 ps early
(banks and write-back) and -0.9 to +8.5 ps (staging). What misses hold
after repair is the 176 staging inputs from ``pf_data`` and ``pf_valid``:
repair declines there because each buffer would cost their setup
(RSZ-9488: "176 endpoints that miss hold take setup slack").

Top
---

The top's tree is balanced against the slices' own latency of about 255 ps,
so its registers stand 266 to 539 ps behind the clock pin and 201 ps apart
by the timer; sign-off wants port registers within 30 ps of their mean.
The tree builder reports a skew of its own of 45.8 ps and keeps back 81 ps
for what placement and routing add, over the 30 ps limit (CTS-0911: "a
limit of about 95 ps leaves room"). The spread and the 15,417 hold buffers
are open; they were 196 ps and 19,295 in the run of 15:36. After repair
7 ends miss setup, among them ``sbr_rvalid`` to the enables of the read
data copies' clock gates (``u_io_regs.g_column[*].u_gate``).

After the tree the top ends with 11 unconstrained endpoints
(``sbr_rdata[510]``, ``sbr_rdata[511]``, ``sbr_rid``, ``sbr_rlast``,
``sbw_bid``), input ports that drive nothing, which stop the stage under
``--no-guess``; ``make cts`` runs without it for now.

Top: the slices on the band's tree
----------------------------------

On the placement of 18:58 the tree builder, balancing the band's registers
against the slices' views, built a tree of 20 levels with the registers 376
to 627 ps behind the pin (CTS-0901) and 193 ps apart by the timer. At global
route a column link register was clocked 808 ps after the pin and the
slice it feeds 334 ps plus its own 230 ps: the link missed by 288 ps, and the
top by -466.8 ps with a TNS of -462 ns. A third of the 3,000 worst ends also
had one stage over 150 ps behind a net of up to 220 register pins, which
repair at placement now splits (``max_fanout`` 24).

The flow now takes the slices' clock pins off the clock net before the tree,
as it does the SRAMs' in the slice, and hangs each on the band's register
tree afterwards, 230 ps ahead of the mean arrival of the registers that feed
it (the slice's own latency, 222 to 256 ps in its view): behind a buffer at
the driver of the chosen tree net, with repeaters on the long wire to the
slice (``repair_clock_nets``). A first try with the buffer at the slice's pin
left the long wire on the tree net, 390 ps at global route (run of 20:30).


======================================= =================== ===================
Top (make route)                        Slices in the tree  Slices hung after
                                        builder's balance   it
======================================= =================== ===================
Tree levels                             20                  10
Register arrivals (CTS-0901)            376 to 627 ps       386 to 397 ps
Registers apart by the timer            193.4 ps            68.8 ps
Slice clock pins before the mean        -                   69 to 229 ps
Hold buffers                            21,303              14,612
Setup WNS / TNS after the tree          -139.1 ps / -6.30   -46.2 ps / -0.85
Setup WNS / TNS at global route         -466.8 ps / -462.2  -404.8 ps / -38.0
Hold WNS at global route                -8.0 ps             -16.5 ps
======================================= =================== ===================

The first column is the run of 18:58 (no fanout limit), the second the run
of 20:45 with the flow as committed. At global route 824 ends still miss.
The column links' registers, behind their clock gates, arrive at about
630 ps against 441 ps for the band's other registers, and the south row's
slices come out 69 to 171 ps before the mean instead of 230, so the links to
``u_slice3`` and ``u_slice5`` miss by up to 405 ps. Balancing the gated
link branches and the south row's repeater chains is the next step.

