Read data branches in the final fixes
=====================================

The full sign-off run of 04:42 on the layout of 04:33 failed the clocks
group on port skew: column 3's read data copies stood 84.7 ps after the port
registers' mean clock arrival at SS, against the limit of 37.0 ps (5% of the
period), with 510 of 4,973 port registers over it. The final layout of 08:20
has the same placement, clock tree and port registers. Its copies hang behind
four clock delay cells in front of their clock gate (``read_copy_clock_delays
{2 0 1 4}`` in ``flow/harq_top.tcl``, run record "Repeater chains on the read
data and the band's buses"), so that the read data from the ``sbr_rdata``
pins meet setup in one cycle. Taking three of the cells out at the clock tree
(run of 07:39) cost -12.3 ps at SS on 199 ends. These runs change the final
fixes only, so that the placement, the clock tree and both routes stay those
of 01:38.

Cause read on the layout of 08:20
---------------------------------

Hold repair at the clock tree put up to five hold buffers on each pin's net
ahead of the point where the column chains branch, because the list page
registers and column 1's copies sit under the pins (``sbr_rdata[27]``: five
buffers, 127 ps at SS, before ``max_length230788``, which drives the
chains of columns 2 and 3 and ``list_pages[13]``). Column 3's chains paid for
that delay, and the clock delay cells made up for it. With them, column 3's
copies met setup by +19.8 ps at least and hold at FF by +28.6 ps at least,
where column 1's had +16.4 ps of hold.

What the final fixes now do
---------------------------

- ``flow/final_fixes.tcl`` calls a level's ``fixes_netlist``, if it has one,
  inside the input buffers' incremental route.
- The top's ``fixes_netlist`` (``flow/harq_top_fixes.tcl``, READ DATA
  BRANCHES) finds each of column 3's 510 chains from its copy back to the
  pin. The chain's first repeater moves onto the pin's own net, behind a new
  BUFx12f (SLVT) placed 8 um under the pin, so that neither the hold buffers
  nor the chain's 130 um of wire load the pin. The 76 buffers that then
  drive nothing are taken out.
- Three of the four delay cells in front of column 3's clock gate are taken
  out.
- The chain's repeaters are renamed ``read_repeater`` and kept from the
  repair on the route, which frees the other bus repeaters. Left free, that
  repair sized their first stage down to BUFx4f or BUFx6f and put slew
  buffers between them, and column 3's copies met setup by only +1.1 to
  +1.9 ps.

Runs
----

Each run is ``make top-final`` on the route of 01:38 (the machine's clock on
25 December). Setup and hold are the final fixes' own report, with the
far-row nets' derate as the fixes set it. Column 3's setup and the port skew are read by a query
session on the final layout at SS, without derates. The skew is the largest
distance of a port register (one that an input reaches or that feeds an
output, clock gates left out) from their mean arrival.

========= ====================================== ========= ========= ========= ==========
Run       Change                                 Setup ps  Hold ps   Column 3  Port skew
========= ====================================== ========= ========= ========= ==========
08:20     none                                   +19.3     +4.1      +19.8     79.1
10:16     chains onto the pins' nets, no delay   -40.8     +3.3      -19.8     29.4
          cell
10:30     branch buffer at the pin, one delay    -0.6      +4.9      +1.1      32.4
          cell
10:47     every chain behind a branch buffer     +0.4      +6.2      +1.9      31.7
11:09     chains kept from the repair on the     +11.7     +9.4      +23.4     29.5
          route
12:26     as 11:09, with setup back within 20    +10.3     +9.4      +23.4     29.5
          ps under the derate set again
========= ====================================== ========= ========= ========= ==========

In the run of 10:16 each pin drove its chain's 130 um of wire itself: the
pin's slew rose to 122 ps, which slowed every column's path through the hold
buffers too (column 0 -12.4 ps), and the repair ended at -40.8 ps on the
dispatcher's ``forward_column[3]``.

Sign-off's timing of the layout of 11:09 (``--only slack,clocks,electrical``)
missed setup in func at SS by -3.9 ps on ``u_slice3/eg_data[2]`` into the
egress queue, 2 of 62,099 ends. The flow's own report had +11.7 ps, because
the repair on the route times the nets that it makes without the far-row
derate that the final fixes set at their start (run record "Repair on the
extracted route"). Set again on that layout, the derate read -0.5 ps on that
path and -20.1 ps on ``u_slice5/cb_data[156]``. The setup back step of the
final fixes now sets the level's timing again, and the top lets it swap LVT
cells to SLVT on paths within 20 ps of a miss at SS where their outputs
keep 15 ps of hold at FF: 71 cells, with no new wire.

The run of 12:26 is taken. Its final layout (``reports/final_slack.rpt``,
without the derate) reads +11.65 ps at SS and +7.46 ps of hold at FF.
Column 3's copies stand +14.1 to +29.5 ps from the port registers' mean,
and columns 0 and 2 at up to +27.1 and +23.3 ps. The final fixes added
3,464 hold buffers (3,405 before). The top has 129,843 cells and the block
587,171, 12.4% of them SLVT (``checks/slvt_share.py``).

Sign-off runs
-------------

``signoff run signoff/harq_top.toml --only slack,clocks,electrical -j 4`` on
the layout of 11:09, begun at 11:31, ended after 2 hours 20 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2989 s
   FAIL  slack        35 of 36 items passed, 2992 s
         fail setup/func/SS: -0.00388 ns (at least 0), u_slice3/eg_data[2] to
         u_egress_packer.g_slice[3].u_queue.low_data[2]$_DFFE_PP_/D; 2 of 62099 endpoints miss
   FAIL  clocks       10 of 11 items passed, 8427 s
         fail pending/port_skew/*: nothing fails under the pending row
         harq_top:clocks:port_skew/*: remove the row

Port skew passed at every corner: 35.5 ps at SS, 31.8 ps at TT and 30.0 ps
at FF against 37.0 ps, 0 of 4,973 port registers over, the latest being
``u_io_regs.g_column[3].read_data[435]``. The row is gone from
``signoff/pending``. The layout of 12:26 keeps that tree and those port
registers, and differs in 71 cells' threshold voltage.

``signoff run signoff/harq_top.toml --record -j 6`` on the layout of 12:26,
begun at 12:52, beside the flat timing check:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3838 s
   PASS  parasitics   3 of 3 items passed, 4884 s
   PASS  electrical   13 of 13 items passed, 4884 s
   PASS  slack        36 of 36 items passed, 4887 s
   PASS  corners      11 of 11 items passed, 4887 s

Setup is met in func by +10.4 ps at SS (the parser's ``pk_valid`` into its
output clock gate; column 3's read data at +14.3 ps), +83.7 ps at TT and
+117.5 ps at FF, and hold by +9.5 ps at FF (``u_slice7/rst_n``), +16.9 ps
at SS and +17.0 ps at TT. Shift meets setup by 2.77 ns and hold by the same
margins.

The full run ended after 3 hours 11 minutes in SIGNOFF FAIL, with 26 groups
passed, drc (3 of 3 items) and routing among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10127 s
   FAIL  clocks       10 of 11 items passed, 10183 s
         fail pending/port_skew/*: nothing fails under the pending row
         harq_top:clocks:port_skew/*: remove the row
   OPEN  ir           1 of 2 items passed, 10560 s
         fail drop/VDD: 2.0737 % (at most 2), 14.5 mV at clkbuf_leaf_20__028689_
   PASS  routing      5 of 5 items passed, 11481 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail harq_slice: no run of its own has judged this GDS
   SIGNOFF FAIL harq_top (not signed off): 26 passed; failed: clocks, levels; open: ir

Port skew passed at every corner, at the figures of the layout of 11:09.
The clocks group failed only on the pending row, which the run had read at
its start, before the row was taken out. The build folder of this run held
no sign-off run of the slice, so the levels group failed, and the power and
ir groups counted each slice with Liberty's power alone (block 179.1 mW):
the 2.07% VDD and 1.83% VSS of this run leave out the slices' own 107.1 mW
each. ``runs/signoff.csv`` therefore keeps the figures of the run of 04:42.
With the slice's sign-off report of 04:34 copied into the build folder,
``--only power,ir`` (begun at 15:55) counted each slice with its 107.1 mW
and read 4.88% on VDD (34.1 mV at ``u_slice3``) and 5.53% on VSS (38.7 mV at
``u_slice1``), block power 1,035.9 mW, as on the layout of 04:33.
