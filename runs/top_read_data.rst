Repeater chains on the read data and the band's buses
=====================================================

On the present tree's final layout (``make top-final`` of 20:21 after the CI
run of 6c25c68) 554 of the 629 failing ends were ``sbr_rdata`` pins into
the column copies of the read data, 67 more the parser's payload into the
columns' ``cb_`` links, and the worst path took 477 ps from
``sbr_rdata[4]`` to column 3's copy through four buffers of the repair, one
of them 193 ps. The read data reach the copies in one cycle after the base's
300 ps input delay, so about 330 ps remain for the wire once the 22 ps of
uncertainty, the setup and the derates on the clock's latency are taken.
These runs put scripted repeaters on those nets and on the far row's links,
and read each change at the placement and the global route, all on the RTL
of the present tree (as at 18:56), from the floorplan of that CI run. The
last of them took the top through detailed routing and the final fixes to
GDS.

What the flow now does
----------------------

- Bus repeaters (``flow/link_repeaters.tcl``, called by ``flow/place.tcl``
  after the first legal placement and before repair). Every ``sbr_rdata``
  pin, every payload register of the parser and every functional output of
  a far-row (south) slice drives one chain of BUFx12f (SLVT) for each
  slice column that its loads reach: to a height above the link strip,
  along the band at that height, and down to the loads, one repeater every
  150 um in band rows, the last one driving all of the column's loads. A
  far-row output's chain starts with a repeater in the channel between the
  rows at its pin and one where the net enters the band. Each net turns at
  one of 16 heights from 15 to 75 um above the link strip. The chains and
  their nets are marked so that repair leaves them as they stand; the final
  fixes may still put a hold buffer in front of a chain's load. Registers
  with QN alone are followed through the inverter whose net spreads widest:
  on the QN net itself, which also feeds the register's own enable mux, the
  payload's chains ended next to the register and the columns' loads stayed
  on repair's buffers (run of 22:29).
- Late copies (``flow/top_clock.tcl``, after the trim): delay cells in
  front of each column's read data copies' clock gate, 2, 0, 1 and 4 west
  to east. On the final layout of 20:21 the copies' outputs to the slices
  had 126, 109, 59 and 155 ps to spare and their hold from the pins 96, 20,
  56 and 163 ps, while the read data into them missed by 49, -, 22 and
  184 ps.
- Scan chains within clock gates (``flow/scan_stitch.tcl``,
  ``scan_by_clock_gate``): each gate's flops stay together in the chain.
- Clock structure nets take the suffix ``_out`` (``flow/top_clock.tcl``).
  A net and a buffer of one name (``clock_leaf_0``) are one name twice in
  the written netlist: the sign-off run begun on the final layout of 20:21
  stopped at that name in every group that reads the netlist (rtl,
  structure, crossings, equiv, gatesim, power, ir), and was ended.

Runs
----

Each run is ``make THREADS=8`` through the global route (placement, clock
tree and global route, 4 to 7 minutes a run; the slice's stages replayed
unchanged), named by the time it started. Timing at SS. Overflow is the
total of the global route's final congestion table, which the detailed
route reads before it starts; every run here ended at 0 but the one of
23:31 (3). Ends are the failing ends at the global route. Hold buffers are
those added at the clock tree and at the global route.

===== ============================================ ======== ============== ====== ===============
Run   Change                                       Placed   Global route   Ends   Hold buffers
                                                   WNS ps   WNS ps/TNS ns         tree + route
===== ============================================ ======== ============== ====== ===============
18:56 present tree (CI run of 6c25c68)             +34.1    -213.2 / -9.58 -      17,443 + 8,664
22:03 chains, late copies                          +62.1    -214.9 / -2.35 127    18,004 + 10,683
22:14 chain nets held to M4-M7, far-row nets       -303.2   -694.3 / -349  2,486  15,976 + 14,320
      held to M4-M7 with a length bound
22:24 chains every 100 um, scan within gates       -104.4   -264.5 / -20.6 550    8,961 + 12,454
22:29 chains every 150 um, scan within gates       +11.6    -133.7 / -14.0 502    9,820 + 12,808
22:38 payload chains through the inverter, chain   -68.1    -250.5 / -21.9 525    7,939 + 13,460
      nets held to M4-M7
22:45 payload chains through the inverter          -42.9    -138.6 / -2.45 99     9,441 + 3,915
22:52 and chains on the far row's outputs          +62.6    -239.0 / -12.2 595    12,126 + 3,463
      (4 threads)
22:59 22:45 with late copies 3, 0, 1, 6            -42.9    -198.8 / -6.67 236    -
      (4 threads)
23:31 chains placed before the timing-driven       +2.1     -222.0 / -33.1 811    11,350 + 5,007
      placement, spacing stepped, 15 to 75 um
23:39 spacing stepped, 15 to 75 um, after the      +49.4    -410.8 / -9.74 378    9,531 + 8,695
      legal placement
23:51 each net at its own height (counter           +51.1    -211.1 / -9.03 161    10,277 + 3,674
      mended), spacing stepped
23:58 each net at its own height                   +72.9    -228.4 / -12.4 187    11,578 + 8,875
00:04 and chains on the far row's outputs          -48.3    +9.7 / 0       0      10,153 + 5,279
      (6 threads)
===== ============================================ ======== ============== ====== ===============

The run of 00:04 is the flow's. Its clock tree, run again at 8 threads
at 00:11, came out the same database, so its global route stood; the runs
at 4 and 6 threads ran beside others. What each run showed:

- 22:03. The read data's failing ends fell from 554 to 64 and the TNS from
  9.6 to 2.3 ns. The worst path became column 2's copy into ``u_slice5``'s
  ``pf_data[16]``: the net from the copy's buffer at the band's foot ran 77
  um west on M2 along the foot and down the channel between the columns to
  a BUFx3 in the channel between the rows, 528 ps. The chains' stages took
  119 to 134 ps for 150 um where 50 ps were expected; a quarter of their
  route guides lay on M2 and M3.
- 22:14. Holding the chains' nets to M4-M7 and every net on a far-row pin
  to M4-M7 with a length bound of 1.1 times its pins' half perimeter plus
  40 um left the far row's outputs unbuffered (``u_slice1/wb_data[23]``
  driving 131 fF with a slew of 1,790 ps): repair did not split held nets.
  Taken back.
- 22:24. Repeaters every 100 um (5,867 in place of 3,431) crowded the band:
  placement -104.4 ps. Scan chains within clock gates halved the hold
  buffers at the clock tree (8,961 against 18,004); kept from here on.
- 22:29. Back to 150 um: WNS -133.7 ps, but 188 ends on the payload, whose
  chains stood on the wrong net (see above).
- 22:38. The chains' 7,112 nets held to M4-M7: slower chains (the read
  data's worst -124 ps against -80). Taken back.
- 22:45. The payload's chains through the inverter: 99 failing ends (55
  read data, 19 ``u_slice1/wb_data`` into the soft-buffer engine's gather,
  which ran through 27 BUFx6f of repair's for 600 ps), TNS -2.45 ns, 13,356
  hold buffers against 26,107. Taken to the detailed route, which stopped
  itself after 6 rounds at 9,969 violations, 8,011 of them in the band rows
  at y = 360 to 370 um (end-of-line keep-out and spacing on M2 and M4, and
  shorts), at -80.9 ps and TNS -2.58 ns. 4,802 of the 6,090 repeaters stood
  in those rows: the loop that sorts a net's loads into columns reused the
  chains' counter, so every chain turned at the same height and the
  legalizer packed their repeaters together. Its final fixes stopped at a
  hold buffer on a chain's guarded net (mended, see above).
- 22:52 and 22:59 ran beside that detailed route with the counter still
  wrong: chains on the far row's outputs, and later copies in columns 0 and
  3. Neither was kept then.
- 23:31. Chains inserted before the timing-driven placement, so that the
  placer would spread them: it drew them down to the copies at the foot
  (y = 320 to 350 um) and 122 into the channel between the rows; 593 read
  data ends missed. Taken back.
- 23:39. A stepped spacing and a wider height range, with the counter still
  wrong: 5,352 of 6,092 repeaters in the rows at 360 to 370 um. This run
  found the counter.
- 23:51 and 23:58. The counter mended: the repeaters spread over the rows
  from 340 to 410 um, and no read data or payload end misses; the 161 and
  187 failing ends are all the far row's outputs. The stepped spacing gave
  nothing and was dropped. The run of 23:58 was taken to GDS: its detailed
  route ended with no violation (10 after the first round) in 2 minutes,
  -78.1 ps after the final fixes, hold met.
- 00:04. Chains on the far row's outputs as well (8,866 repeaters in 4,031
  chains): setup and hold met at the global route, +9.7 and +10.0 ps.

Top to GDS (run of 00:11)
-------------------------

``make THREADS=8 top-final`` on the global route of 00:04, 7 minutes in
all with the clock tree again:

.. code-block:: text

   detailed route: 35,653 violations after the first round, 0 at its end
   route:  setup -42.50 ps, TNS -0.198 ns, hold +2.74 ps (SS)
   final fixes: 130 input buffers, hold round 1: 2 buffers, round 2: none
   final:  slow max worst -42.50 total -175.72
           slow min worst   6.46
           fast max worst  86.04
           fast min worst   3.63
   router violations after the final fixes: 0
   design area 273613 um^2, 73% utilization

11 ends miss setup on the final layout. The worst is the dispatcher's
``forward_column[3]`` into the parser's output clock gate's enable (-42.5
ps); then 8 read data pins into column 3's copies (-29.9 to -0.7 ps),
whose chains now start behind the input buffer that the final fixes put on
each input that reaches logic, and 2 paths from the parser's ``pk_valid``
into the dispatcher's state (-14.4 and -5.9 ps). 251 pins exceed the
320 ps slew limit, the worst 606.8 ps at the inputs of gates behind repair's
``load_slew`` buffers. Hold buffers: 15,432 against 26,107 on the present
tree; the registers' clock spread at the global route (144.1 ps at SS)
includes the read data copies that the flow clocks up to 70 ps late on
purpose.

Sign-off on the layout of 00:11
-------------------------------

``signoff run signoff/harq_top.toml --record -j 8`` began at 00:19 on that layout (commit d8601ed, both
modes, SS, TT and FF). The groups that had ended when this record was written:

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, coverage, rtl, gatesim (18 of 18),
         mutants (2 of 2), crossings, parasitics, corners
   OPEN  electrical   7 of 13 items passed: slew over 320 ps on 161 pins at SS, 123 at TT, 111 at FF,
                      worst 508.6 ps at _119320_/B1
   FAIL  slack        33 of 37 items passed:
         setup/func/SS  -95.0 ps, 21 of 62,131 ends, TNS -0.517 ns: scan_in[7] to u_slice1/scan_in[3]
                        (-95.0), scan_in[6] (-70.4), scan_in[31] to u_slice7 (-46.3),
                        u_cb_dispatcher.forward_column[3] into the parser's output clock gate (-46.2),
                        sbr_rdata[83] into column 3's copy (-34.4)
         hold/func/FF, hold/shift/FF  -6.1 ps, 1 end: u_reset_ctrl.slice_rst_n[7] to u_slice7/rst_n
         output_setup: nothing fails any more under its pending row (scan_out[29], which ended 92.6 ps
                       late in func on the first pass; the chains now end under the pins)

The gatesim, rtl, structure, crossings and equiv groups read the netlist that the clock structure's names
had stopped at 20:21 (see above), and all pass.

Two changes follow from it (commit adff33c), each read by a run of its own:

- The scan inputs in func mode. With scan_en held low no flop captures what scan_in carries, and the
  slices' scan_in pins feed only their chains; the equivalence of both levels' netlists with the RTL,
  which reads no scan input, with scan_en at 0 (sign-off equiv group, make equiv-slice and equiv-top)
  proves that nothing but scan_out depends on scan_in in that mode. The top's constraints take these
  paths out of func (a false path from scan_in) and shift still times them at 5 ns. The flow reads the
  constraints without a mode: its global and detailed routes of 01:38 came out byte for byte as those of
  00:04 and 00:11.
- The hold margin of the final fixes at the top, 15 ps in place of 5: sign-off read u_slice7/rst_n 9.7 ps
  worse at FF than the layout's own report. On the layout of 01:38 the final fixes put 3,185 hold buffers
  in two rounds (3,183 ends within 15 ps); setup -42.5 ps at SS on 11 ends (TNS -0.18 ns), hold +3.6 ps at
  FF and +15.0 ps at SS in the layout's own report, no router violation, 251 pins over the slew limit in
  that report.

The run of 00:19 did not end: at 02:36, after 2 hours 17 minutes, the machine's memory limit ended its
process at 34 GB, while its drc windows and its exception audit ran and a second sign-off run (below) and a
flat timing session ran beside it. The groups listed above are all that it judged; lock, size and the source
groups aside, placement, routing, lvs, drc, grid, macros, power, ir, clocks, exceptions, constrained, sdc,
levels and goals have not been judged on a layout with the repeater chains.

``signoff run signoff/harq_top.toml --only slack,electrical,exceptions,sdc,constrained,clocks --out
build/signoff/harq_top_slack -j 4`` on the layout of 01:38 with the constraints of adff33c (begun at 01:58):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed: slew over 320 ps on 160 pins at SS, 122 at TT, 111 at FF,
                      worst 509.2 ps at _119320_/B1
   FAIL  slack        33 of 37 items passed:
         setup/func/SS  -46.2 ps, 15 of 62,099 ends, TNS -0.262 ns:
                        u_cb_dispatcher.forward_column[3] into the parser's output clock gate (-46.2),
                        sbr_rdata[83] and others into column 3's read data copies (-33.1 and less)
         setup at TT and FF, and in shift: met (func TT +39.2 ps)
         hold/func/FF, hold/shift/FF  -6.1 ps, 1 end: u_reset_ctrl.slice_rst_n[7] to u_slice7/rst_n
         (the fourth failing item is the scan_out row that this run's pending list still held)

The scan inputs' paths are gone from func. The hold end on u_slice7/rst_n is unchanged: it is not among
the layout's own 20 worst hold paths at FF (+3.6 to +15.0 ps), so the final fixes, at 15 ps, did not take
it; the flow and sign-off disagree on it by more than 15 ps, and the cause is not yet read. The remaining groups of this run (exceptions, sdc, constrained, clocks) had not ended when this
record was written.

Flat timing of the layout of 01:38 (``make check-flat-timing FLAT_JOBS=1``, begun at 02:26, one session at a
time beside the run above): func at SS reads setup -63.3 ps on 272 ends (TNS -2.36 ns) and hold +23.5 ps;
func at FF passes (setup +65.5 ps, hold +6.0 ps). The flat timer counts the port budgets from the mean of all
110,137 registers, the slices' included (571.4 ps against the top's 540.5 ps), so the input paths lose about
30 ps against the top's own sign-off: sbr_rdata into column 3's copies (-63.3 ps, 33 ends), egress_ready
into the egress port registers (227 ends), the address and write data port registers, and the parser's
output gate (-42.4 ps). Every slice's inside, input and output paths pass. The hold into u_slice7/rst_n
that sign-off misses through the slice's view passes flat. The shift sessions had not ended when this record
was written.
