Runs
====

Each row is one run of the flow at full size, by ``make ci-flow`` unless the
note says otherwise, on the RTL as it stood at the time given (the machine's
clock, on the day of the runs). Timing is at SS (0.63 V, 100 C) on the
placement's wire estimates, with ideal clocks, 22 ps of setup uncertainty, 5%
derates (10% on the SRAMs), scan flops and the instantiated clock gates in.
No run has reached the clock tree yet. WNS and TNS count every endpoint. The
columns marked "func" leave out the scan paths, which sign-off times in
shift only, at 5 ns: those that start at ``scan_en`` (from 09:51 on, also at
``scan_in``, or end at an SI pin or at ``scan_out``).

====== ====== ======= ======= ======= ========= ========= ======== ======================================
RTL    Level  Stage   WNS ps  TNS ns  WNS func  TNS func  Hold ps  Note
====== ====== ======= ======= ======= ========= ========= ======== ======================================
09:06  slice  placed  -72.0   -18.9   -         -         -16.3    list completed by hand, medium effort
09:09  slice  placed  -94.8   -35.5   -         -         -26.1    high effort from here on
09:09  slice  placed  -61.1   -24.4   -         -         -26.2    same inputs again
09:09  top    placed  -583.2  -78.8   -         -         +14.2    -
09:21  slice  placed  -38.5   -7.69   -38.5     -0.70     -17.2    pins by the pin placer
09:21  top    placed  -304.9  -26.8   -304.9    -25.4     +14.6    pins by the pin placer
09:21  slice  placed  -36.6   -8.37   -36.6     -1.25     -8.4     pins one by one
09:21  top    placed  -605.6  -144.6  -605.6    -115.4    +13.6    pins one by one
09:33  slice  placed  -63.7   -8.39   -42.5     -1.14     -16.9    plain make
09:33  top    placed  -631.6  -163.8  -631.6    -109.8    +13.0    plain make
09:38  slice  placed  -38.6   -4.69   -38.6     -2.48     -17.1    73% utilization
09:38  top    placed  -733.7  -162.2  -733.7    -158.1    +9.2     71% utilization
09:51  slice  placed  -38.6   -4.69   -38.6     -2.48     -17.1    same netlist as at 09:38
09:51  top    placed  -684.0  -135.7  -653.4    -128.1    +10.9    72% utilization
10:13  top    placed  -385.0  -100.8  -385.0    -97.7     +12.5    plain make, 22,867 flops
13:38  slice  placed  -38.6   -4.69   -         -         -17.1    CI run of a6357da, clean clone
13:38  top    placed  -851.7  -79.9   -         -         +16.6    CI run of a6357da; column links far from columns
====== ====== ======= ======= ======= ========= ========= ======== ======================================

Overflow and router DRC counts have no entry yet: no run has reached global
routing. Hold is read with ideal clocks and no hold repair. Each run that
decided something has its record below; the records describe the runs of
09:38 and 09:51 in full.

Records
-------

- Synthesis of both levels: cell counts, SLVT share, sizes against the
  plan.
- Slice floorplan and placement: the floorplan, the placement and the long
  RTL paths.
- Top floorplan and placement: the floorplan, the placement, the link paths
  that miss, and the scan chains.
- Flow checks on bad input: the flow's stops, each seen to fail once.

Pictures
--------

``harq_slice_place.png`` and ``harq_top_place.png`` are written by
``make slice`` and ``make top`` (``flow/picture.tcl``) from the placed
layouts. The slice's shows cells and SRAMs; the top's shows the placement
density of the band, the slices and the pin field, since its cells are too
small to draw at that scale.

CI run of commit a6357da
------------------------

A clean clone ran ``.ci/run`` in 29 minutes: 5 of 8 steps passed. The top's
mutant check could not read the RTL, because ``designs/harq_top.json`` lacked
the new ``cb_link.sv`` (fixed in the next commit). The top scan run compared
only 18 to 20 bits of each 3,182-flop chain against the minimum of 32, so its
run grew from 3,200 to 3,400 cycles. The floorplan step failed on six misses
that ``signoff/pending`` did not list yet:

.. code-block:: text

   miss floorplan_harq_slice_utilization: 70.9% at the start (the specification's 62%, within 2 points)
   miss floorplan_harq_top_band_logic: 103 logic cells below the band
   miss floorplan_harq_top_chain_length: at most 834 flops of the top and 2349 of a slice in one chain
   miss slack_harq_slice_hold: -17.1 ps
   miss slack_harq_slice_setup: -38.6 ps
   miss slack_harq_top_setup: -851.7 ps

The top's worst paths now start at the column link stages, for example
``g_column[0].u_cb_link.cb_data[288]`` to ``u_slice1/cb_data[288]`` at
-851.7 ps: the placer keeps the link registers near the dispatcher at the band
centre instead of above their columns. The links need placement regions over
their columns, and the placement stage needs timing repair; neither is in this
run. TNS improved from -100.8 ns to -79.9 ns against the 10:13 RTL.
