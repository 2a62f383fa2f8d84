Flow checks on bad input
========================

Each stop of the flow was seen to fail once on an input made bad on purpose,
in scratch copies under ``build/``.

- A ``set_false_path -from [get_ports ...]`` on a port that does not exist,
  added to a copy of the slice SDC. Synthesis under ``make ci-flow`` stopped
  at ``SDC-002 ... get_ports: nothing is named no_such_port``, and make
  exited with 2.
- The output delays of the ``st_`` ports taken out of a copy of the slice
  SDC. Placement stopped with "unconstrained endpoints", and
  ``place_unconstrained.rpt`` listed the 10 ports; make exited with 2.
- A density screen over the band under the free span, left in place through
  ``check_placement``. That was a fault of the flow itself, met in the first
  top placement: the screen also covers the taps there, and the check failed
  with DPL-0033 on 1,834 of them. The placement stage now removes density
  screens after detailed placement, before the check.
- The first slice floorplan named only ``fakeram.*`` in its SRAM grid, so
  the two write-back SRAMs (``fakeregfile_128x64``) had no straps.
  ``check_power_grid`` stopped the floorplan (PSM-0069); the grid now names
  ``fakeregfile.*`` too.

The router's own stop at a constraint that matches nothing was also seen
under ``--no-guess``, on a test script: "get_ports: --no-guess stops here",
exit 2.

Not checked yet: no illegal macro position (outside the core, or overlapping)
was made on purpose, so ``check_placement`` has only been seen to pass on the
macros.
