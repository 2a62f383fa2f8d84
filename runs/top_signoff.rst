Top sign-off, first full run
============================

``signoff run signoff/harq_top.toml --record -j 4`` ran on the routed top of
04:42 (RTL of 0d07437 with the slice's assertions armed after reset, commit
94a64d5; the layout copied to a folder of its own and given by
``-D build=``), from 07:19 to about 12:10 on 24 December, both modes (func
and shift) at SS, TT and FF, after the slice's own run had passed on the same
slice GDS and RTL. It ends in SIGNOFF FAIL with 21 groups passed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  bench        12 of 12 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 225 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 647 s
   PASS  gatesim      18 of 18 items passed, 794 s
   ERROR placement    3 of 4 items passed, 1059 s
   PASS  crossings    3 of 3 items passed, 1627 s
   OPEN  mutants      1 of 2 items passed, 2155 s
   PASS  grid         7 of 7 items passed, 2297 s
   FAIL  lvs          6 of 7 items passed, 4920 s
   PASS  parasitics   3 of 3 items passed, 5415 s
   FAIL  electrical   7 of 13 items passed, 5416 s
   FAIL  slack        28 of 36 items passed, 5424 s
   PASS  corners      11 of 11 items passed, 5425 s
   PASS  macros       7 of 7 items passed, 5670 s
   PASS  power        3 of 3 items passed, 6009 s
   FAIL  ir           0 of 2 items passed, 10058 s
   PASS  exceptions   3 of 3 items passed, 13186 s
   PASS  constrained  19 of 19 items passed, 13187 s
   PASS  clocks       10 of 10 items passed, 13187 s
   PASS  sdc          20 of 20 items passed, 13189 s
   OPEN  routing      3 of 16 items passed, 15712 s
   FAIL  drc          3 of 5 items passed, 17363 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL harq_top (not signed off): 21 passed; failed: placement, ir, drc, lvs, slack, electrical; open: mutants, routing

Figures written to ``runs/signoff.csv``: power 1,035.2 mW, setup -231.6 ps
at SS (766 of 62,711 ends), hold -18.2 ps at FF (118 ends), 78,028 cells at
synthesis, 3.33 m of wire.

What failed and why:

- placement: OpenROAD's ``check_placement`` gave no verdict (vector index
  622 past 444). It stops on the link fences in a core whose rows stop under
  the slices; with the regions taken out of the database it passes. The
  final layout now carries no fences (``flow/finish.tcl``); this layout had
  them. The flow's own placement check passes.
- lvs: 22 shorts, the router's own shorts at the band's foot (46 router
  violations left after the final fixes).
- routing (open): the same router violations, each under the pending row.
- drc: 8 markers of M4.S.2 and M5.S.2 near (390, 328) um, at the band's
  foot over column 1, where the router left its violations; the deck ran on
  766 of 3,828 windows.
- slack: setup -231.6 ps (``u_slice7/st_idle`` to
  ``u_cb_dispatcher.idle_seen[7]``), the band's long links; hold -18.2 ps at
  FF on ``pf_valid`` into u_slice7 and -13.6 ps at SS on ``pf_data`` into
  u_slice0 (the final fixes made one bounded hold round); in func,
  ``scan_out[29]`` misses its output budget by 92.6 ps from
  ``u_reset_ctrl.slice_rst_n[7]``.
- electrical: 198 pins over the 320 ps slew limit at SS, the worst 631 ps at
  the inputs of repair buffers (``load_slew*``) at the far ends of long
  unrepeated wires: the buffering that the run record "Repeaters on the top's
  long links" reads.
- ir: 9.79% on VDD and 10.82% on VSS against 2%, the worst inside u_slice1
  (113.6, 79.6 um of the die), with the 200 modelled bumps as sources. The
  slice alone drops 0.98% from ideal straps; how the slices' grid joins the
  top's M7 straps and the bump pattern over the south row are the next
  things to read.
- mutants (open): 25 of 30, the pending row's five survivors.

Passed, among others: bench, coverage, equiv, rtl, gatesim (after the
assertion fix), structure, crossings, grid, parasitics, corners, macros,
power, clocks, sdc, constrained, exceptions, levels.
