Flat timing across the hierarchy
================================

``make check-flat-timing`` times the block flat, both levels at once. Each
OpenSTA session (``checks/flat_timing.tcl``) reads the cell Liberty of one
corner and the platform's SRAM Liberty, links the top's netlist with the
slice's netlist under each of the eight ``u_slice`` instances, reads the
top's SPEF and then the slice's SPEF with ``read_spef -path`` at each
instance, and reads the top's constraints in mode ``func`` or ``shift``
with propagated clocks and the slice's 10% derate on the SRAMs. There is
one session for each mode at SS and at FF, two at a time, and setup and
hold are judged at both corners. A session prints setup and hold of the
whole block, then for each slice its own endpoints and the paths into and
out of it, and ends with ``FLAT PASS`` or ``FLAT FAIL``.
``build/checks/flat_timing/summary.txt`` puts the figures beside each
level's own slack report.

A session fails on negative slack, and also on a file that can't be read,
on more than 10 loaded drivers without parasitics, on a register that gets
no clock edge and on a report line that it can't parse. The top's
parasitics are read first, because each slice's file then adds the inner
part of every port net to the top's net through that port. Paths into a
slice are judged at the loads inside it on the nets of its input pins, and
paths out of it at the loads outside on its output pins. A search with
``-through`` the slice pins took several minutes for each slice and side,
which would have made a session run for hours.

OpenSTA passes no rising clock edge through a clock gate whose SE pin is
held at 1. Our first ``shift`` sessions therefore left 6,489 of the 10,404
registers of each slice without a clock, and passed. In ``shift`` the check
now moves the case analysis from the ``scan_en`` port to the SE pins of the
scan flops, which with the clock gates are the only loads of its buffer
tree at both levels, and it fails on any register without a clock.

The run on the final top
------------------------

We ran the four sessions one at a time at 05:31, with the check and the
constraints as in this tree, on copies of the routed slice of 03:09
(``make slice-final``) and the final top of 04:42 (``make top-final``),
each level's ``final.v``, ``final_ss.spef`` and ``final_ff.spef``. The
platform has one set of extraction rules, so both corners read the same
extraction at each level.

Each session on its own (slack in ps, TNS in ns, ends failing):

========= ========= ========= ===== ========= ========= ===== ======= =======
Session   Setup WNS Setup TNS Ends  Hold WNS  Hold TNS  Ends  Wall    Peak
========= ========= ========= ===== ========= ========= ===== ======= =======
func SS   -188.90   -71.588   2448  -3.68     -0.005    2     19.2 m  9.8 GB
func FF   +64.20    0         0     -6.59     -0.085    28    18.4 m  9.8 GB
shift SS  +1235.62  0         0     -3.68     -0.005    2     17.4 m  10.1 GB
shift FF  +2106.07  0         0     -6.59     -0.085    28    16.8 m  10.0 GB
========= ========= ========= ===== ========= ========= ===== ======= =======

Every session failed. All 110,428 registers had a clock edge, and no loaded
driver lacked parasitics. The 604 drivers without parasitics have no load
(unused SRAM read data, adder carries and input ports). Alone, the top's
final report, against the slice's timing views, reads setup -193.39 ps at
SS and hold -6.08 ps at SS and -7.42 ps at FF. The slice's final report
reads setup -0.04 ps at SS and hold +5.19 ps at FF.

Hold at FF. Of the 28 failing ends, 26 are address and enable inputs of the
staging SRAMs of ``u_slice7``, all behind column 3's copy of the prior-beat
valid (``u_io_regs.g_column[3].valid[1]``), down to -6.59 ps. The slice's
constraints ask the top for at least 50 ps on ``pf_data`` and ``pf_valid``.
The top's own final report reads hold -7.42 ps at FF against the hold arcs
of the slice's views, and flat timing confirms a miss of that size. The
other two are prior-beat paths into ``u_slice0/u_stage.stage_wdata[91]``
(-5.02 ps) and ``u_slice6/u_stage.beat_hold[60]`` (-0.05 ps), which also
miss at SS (-0.84 and -3.68 ps).

.. code-block:: text

   FLAT hold func ff wns_ps=-6.59 tns_ns=-0.085 ends=28
   FLAT slice hold func ff u_slice7 inside wns_ps=-6.59 pins=22080 failing=26 worst=u_slice7/u_stage.g_sram[2].u_sram.u_macro/addr_in[0]
   Startpoint: u_io_regs.g_column[3].valid[1]$_SDFF_PP0_
   Endpoint: u_slice7/u_stage.g_sram[2].u_sram.u_macro    -6.59   slack (VIOLATED)

Setup at SS, func. The worst paths run out of the slices into the band
(``u_slice7/u_ctrl.st_idle`` to ``u_cb_dispatcher.idle_seen[7]`` at
-188.90 ps, ``pf_credit`` to ``u_softbuf_engine.credit_seen[7]`` at
-145.65 ps, write-back data to the gather registers at -138.72 ps) and
inside the band (``u_ingress_parser`` to the column 3 link at -169.75 ps),
as in the top's own report (-193.39 ps). No functional path into a slice
fails. The paths into slices that fail are 12 scan paths from ``scan_in``
to the head of a slice chain (-118.05 ps at ``u_slice1``), since the top's
constraints time the scan ports at the core clock in mode ``func`` and
leave out only their setup in the flow's own reading without a mode.

Hold inside the slices reads the same flat as alone. In each slice without
a failing crossing, the worst own endpoint at FF is ``u_llr.g_bank[3]``
``wd_in[107]`` at +6.00 ps, and a one-off session of the slice alone, with
its own constraints and its ports cut off, reads +6.00 ps at the same pin.
A one-off flat session of the run of 03:02 below wrote every endpoint of the
slices. Over the 11,467 endpoints of each slice with less than 30 ps of
hold alone, flat and alone differed by 0.02 ps at most, and by 0.56 ps in
``u_slice5``. So we leave no margin in the slice for a flat loss of hold.

The port delays count from the register nearest the mean clock arrival.
Flat, that mean takes in the slices' registers. At SS it is 571.6 ps over
all 110,428 registers against 528.8 ps over the 27,196 of the top, and at
FF 351.2 against 329.8 ps. Paths from and to the top's ports therefore
read about 43 ps (SS) and 21 ps (FF) later than in the top's own timing,
which makes input paths worse and output paths better by that much.

The final layout of 12:26
-------------------------

On 25 December the check ran on the present slice (signed off in the run of
04:34) and the top's final
layout of 12:26 (run record "Read data branches in the final fixes"), one
session at a time beside that layout's sign-off run (slack in ps, TNS in ns;
``build/checks/flat_timing/summary.txt``):

========= ========= ========= ===== ========= ===== ========
Session   Setup WNS Setup TNS Ends  Hold WNS  Ends  Wall
========= ========= ========= ===== ========= ===== ========
func SS   -13.87    -2.595    437   +23.45    0     15 min
func FF   +105.63   0         0     +6.00     0     13 min
shift SS  +1300.17  0         0     +23.45    0     10 min
shift FF  +2183.63  0         0     +6.00     0     10 min
========= ========= ========= ===== ========= ===== ========

The 437 ends are port registers behind input ports: 221 egress port
registers (``egress_ready``), 185 read data copies, 23 write data and 7
address registers. The flat mean clock arrival is 575.7 ps over all 110,137
registers against 543.7 ps over the top's 26,905, so these paths read
32 ps later than in the top's own timing, which meets them. Every slice's
inside, input and output paths pass. The ``shift`` session at FF and the
heavy-capacitance case were first stopped when the machine's memory ran
short beside the sign-off run, and then ran on their own. The heavy case
failed as it must (setup -2821.16 ps on 91,819 ends, hold -801.49 ps).

On 26 December a new machine rebuilt both levels from an empty build folder
with the same layouts (run record "Checks of the delivered views and
netlists"), and ``make check-flat-timing`` at 03:21, two sessions at a time,
read every figure of the table again and the same heavy-case failure, in
about 27 minutes a pair.

Earlier runs, and the bad input
-------------------------------

At 04:24 the check ran on the top after its detailed route of 03:59,
before its final fixes, with ``route.spef`` as extracted there and a
netlist written from ``route.def`` by OpenROAD's ``write_verilog``, since
that stage writes none. It read setup -188.50 ps at SS on 1,898 ends and
hold -15.11 ps at FF on 17 ends, 15 of them on the prior-beat broadcast
into ``u_slice0``, where the top's own timing read -15.09 ps.

At 03:02 it ran on the routed slice of 01:38 and the top after its clock
tree at 01:43 (``cts.v``). That top had no extracted parasitics. Its SPEF
was estimated from the placement with OpenROAD, the estimate that the
top's own clock tree report rests on:

.. code-block:: tcl

   read_def cts.def
   source $::env(PLATFORM_DIR)/setRC.tcl
   set_wire_rc -clock -layer M5
   set_wire_rc -signal -layers {M5 M6 M7}
   estimate_parasitics -placement -spef_file top_cts_estimate.spef

It read setup -132.52 ps at SS (28 ends, 18 of them scan paths) and hold
-0.17 ps at FF (one prior beat into ``u_slice0``), and ``shift`` at SS
passed. The staging SRAM inputs then held at +4.08 ps at worst.

The fifth session of that run read the slice's SPEF with every capacitance
ten times too large (``tests/cases/spef_heavy_caps.py``, 1,806,460 values),
at SS in mode ``func``, and failed as it must:

.. code-block:: text

   FLAT setup func ss wns_ps=-2821.23 tns_ns=-71404.255 ends=90105
   FLAT hold func ss wns_ps=-825.36 tns_ns=-6263.247 ends=18669
   FLAT FAIL func ss: setup slack -2821.23 ps on 90105 ends; ...

Run times and memory
--------------------

A session takes 12 to 19 minutes, about two thirds of it in reading the
constraints, which measure the clock arrival of every register, and holds
about 10 GB (7.8 GB with the bad SPEF). Two at a time, the run of 03:02
took 46 minutes while other runs shared the machine. In that run and the
next the kernel killed one ``shift`` session when the machine ran out of
memory, which the check counted as a failure (no verdict line), and we ran
those sessions again alone. The run on the final top ran one session at a
time beside a sign-off run, 72 minutes in all. With other large runs on the
machine, ``FLAT_JOBS=1`` is the safer setting.

Not run
-------

- The typical corner, and the ECO revision's port budgets.
- The bad input against the final top. It ran against the top at its
  clock tree only.
- The check is not in CI. It takes about 40 minutes and up to 20 GB with
  two sessions at a time.
