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

The run
-------

We ran ``make check-flat-timing`` at 03:02, with the check and the
constraints as in this tree, on copies of:

- the routed slice of 01:38 (``make slice-final``): ``final.v``,
  ``final_ss.spef`` and ``final_ff.spef``;
- the top after its clock tree at 01:43 (``cts.v``).

The top had no routed layout, so it had no extracted parasitics. Its SPEF
was estimated from the placement (``cts.def``) with OpenROAD's
``estimate_parasitics -placement``, with the platform's ``setRC.tcl`` and
the wire values of the top's flow (M5 for clocks, M5 to M7 for signals),
the estimate that the top's own clock tree report rests on. The top's hold
had not been repaired on routes either. Every figure below therefore
stands for this stage of the top only, and none of them is a sign-off
figure. The estimate was made in one OpenROAD session, after the kit's
LEF, the slice's LEF and the SS Liberty were read:

.. code-block:: tcl

   read_def cts.def
   source $::env(PLATFORM_DIR)/setRC.tcl
   set_wire_rc -clock -layer M5
   set_wire_rc -signal -layers {M5 M6 M7}
   estimate_parasitics -placement -spef_file top_cts_estimate.spef

Results of the run, each session on its own (slack in ps, TNS in ns, ends
failing). Setup is judged at SS and hold at FF as the figures of note, but
each session judges both.

========= ========= ========= ===== ========= ========= ===== ========= ======= =======
Session   Setup WNS Setup TNS Ends  Hold WNS  Hold TNS  Ends  Verdict   Wall    Peak
========= ========= ========= ===== ========= ========= ===== ========= ======= =======
func SS   -132.52   -1.122    28    +20.14    0         0     FAIL      18.6 m  9.4 GB
func FF   +122.46   0         0     -0.17     -0.000    1     FAIL      19.2 m  9.4 GB
shift SS  +1522.87  0         0     +20.14    0         0     PASS      15.6 m  9.7 GB
shift FF  +2340.67  0         0     -0.17     -0.000    1     FAIL      12.1 m  9.7 GB
========= ========= ========= ===== ========= ========= ===== ========= ======= =======

Alone, on constraints without a mode, the slice's final report reads setup
-0.04 ps at SS and hold +5.19 ps at FF, and the top's clock tree report
reads setup +11.82 ps and hold +9.91 ps. Every
session read all 110,428 registers with a clock edge and found no loaded
driver without parasitics. The 612 drivers without parasitics have no load
(unused SRAM read data, adder carries and input ports).

Setup at SS, func. Of the 28 failing ends, 18 are scan paths. The top's
constraints time the scan ports at the core clock in mode ``func``, and
leave out only their setup in the flow's own reading without a mode. So
``scan_in[4]`` to the first flop of the chain of ``u_slice1``
(``u_ctrl.in_data[56]``, pin SI) misses by 132.5 ps, and the last flop of a
slice chain to the top's part of that chain (``u_io_regs.pin_data[216]``,
pin SI) by 40.0 ps. The other 10 are top paths inside the band at the clock
tree stage, down to -13.7 ps at ``u_io_regs.u_pin_gate``, which the top's
own report, on the flow's estimate, shows met. The worst path into each
slice is a scan path too, so no functional path into a slice fails. The
worst functional path out of a slice, from ``u_slice7/u_wb.wb_data[51]`` to
``u_softbuf_engine.g_gather[7].u_gather.pipe_data[51]``, misses by 0.14 ps.

.. code-block:: text

   FLAT setup func ss wns_ps=-132.52 tns_ns=-1.122 ends=28
   FLAT slice setup func ss u_slice1 into wns_ps=-132.52 pins=1045 failing=4 worst=u_slice1/hold19533/A
   FLAT slice setup func ss u_slice1 out wns_ps=-39.99 pins=214 failing=5 worst=wire209800/A

Hold at FF. The one failing end is a prior beat into ``u_slice0``: from the
column's copy of the R pin register (``u_io_regs.g_column[0].read_data[433]``)
to ``u_slice0/u_stage.beat_hold[161]``, at -0.17 ps, in both modes. The
staging SRAM inputs that the same broadcast feeds (the slice's 50 ps
minimum input delay on ``pf_data`` and ``pf_valid``) hold at +4.08 ps at
worst (``u_slice0``, ``u_stage.g_sram[2]``, ``wd_in[10]``). That figure
comes from a one-off session on the same inputs that wrote every endpoint
of the slices, which is not part of the check.

Hold inside the slices read the same flat as alone. At FF every slice's
own worst endpoint is ``u_llr.g_bank[3]`` ``wd_in[107]`` at +6.00 ps
(+5.92 ps in ``u_slice5``), and a one-off session of the slice alone, with
its own constraints and its ports cut off, reads +6.00 ps at the same pin.
Over the 11,467 endpoints of each slice with less than 30 ps of hold alone,
flat and alone differ by 0.02 ps at most, and by 0.56 ps in ``u_slice5``.
So we leave no margin in the slice for a flat loss of hold.

The port delays count from the register nearest the mean clock arrival.
Flat, that mean takes in the slices' registers: at SS it is 596.0 ps over
all 110,428 registers against 574.9 ps over the 27,196 of the top, and at
FF 380.8 against 367.2 ps. Paths from and to the top's ports therefore
read about 21 ps (SS) and 14 ps (FF) later than in the top's own timing,
which makes input paths worse and output paths better by that much.

Bad input
---------

The same run's fifth session read the slice's SPEF with every capacitance
ten times too large (``tests/cases/spef_heavy_caps.py``, 1,806,460 values),
at SS in mode ``func``, and failed as it must:

.. code-block:: text

   FLAT setup func ss wns_ps=-2821.23 tns_ns=-71404.255 ends=90105
   FLAT hold func ss wns_ps=-825.36 tns_ns=-6263.247 ends=18669
   FLAT FAIL func ss: setup slack -2821.23 ps on 90105 ends; ...

Run times and memory
--------------------

Each session took 12 to 19 minutes, about two thirds of it in reading the
constraints, which measure the clock arrival of every register. It held 9.4
to 10.1 GB, 7.8 GB with the bad SPEF. Two at a time, the check took 46
minutes while other runs shared the machine. Its first ``shift`` session at
FF was killed by the kernel when the machine ran out of memory, which the
check counted as a failure (no verdict line). We ran that session again
alone (12 minutes), and the table gives that run. With other large runs on
the machine, ``FLAT_JOBS=1`` is the safer setting.

Not run
-------

- The routed top. Once ``make top-final`` writes ``final.v`` and
  ``final_ss.spef``/``final_ff.spef`` of the top, the check reads them by
  default.
- The typical corner, and the ECO revision's port budgets.
- The check is not in CI. It takes about 40 minutes and up to 20 GB with
  two sessions at a time.
