Top bench: read data cycles and write-back order
================================================

Read data cycle count
---------------------

The requirements ask that soft-buffer read data reach the farthest staging
SRAM within five cycles of its pin, and the interface specification now
counts it: cycle 1 is the edge that takes the beat at ``sbr_rdata``, and its
15 groups are written in cycles 2 to 5. The count is made by
``tb/top_read_latency_tb.sv``, which runs the top bench unchanged and watches
the staging SRAM wrappers of all eight slices. Each write is matched by
group, value and slice to the oldest beat still owing it, and a beat is
late when its last group comes after cycle 5 or has not come by then. The
sign-off bench itself may not reach inside the design, so the count stands
around it as ``make check-read-latency``, over all nine runs, with one more
run at a limit of four cycles that must fail.

On the RTL of b4cef03 every prior beat lands in cycle 6, in every run:

.. code-block:: text

   ERROR cycle 263: read data beat taken at edge 259: its last staging write on slice 0 came in cycle 6, limit cycle 5
   read data beats written by cycle 6: 6784
   FIGURE read_data_cycles 6
   read data: 6784 prior beats, 4 page-list beats, 6784 late against cycle 5
   READ-LATENCY FAIL

The beat passes the R pin register at the first edge and the column copy at
the second, so the slice writes its rows at edges 3 to 6. The check fails,
and the row ``read_data_latency`` in ``signoff/pending`` lists the miss.

The RTL that loads the column copies straight from the pins (commit
f8a4cbf, "Read data in five cycles") was merged with these cases on a
scratch branch. There every beat lands in cycle 5, the sign-off design and
bench groups pass, and the check passes once the row is taken out. With the
row left in, the check fails on it as stale.

======================== ============ ============ ============== ===========
RTL                      Prior beats  Last write   Limit 4 run    Verdict
======================== ============ ============ ============== ===========
b4cef03                  18,529       cycle 6      fails          fail, listed
merge with f8a4cbf       18,529       cycle 5      fails          pass
======================== ============ ============ ============== ===========

Before the RTL change, every beat of every run was late, with no beat at
cycle 5 or earlier and none later than 6. No write was left unmatched in
any run at either limit, which also shows that no beat went to another
slice or lost a group.

Write-back order and the top's mutants
--------------------------------------

Survivor 7 of the top's mutants resets the write arbiter's age of slices 3
and 4 the other way, so that slice 4's beat leaves ahead of slice 3's when
both wait after reset. The interface specification now gives the order
(least recently issued first, and by number among slices that have not
written since reset), and the edge run opens with a case that shows it.
The write channels stay closed while one block runs alone and seven more
finish, and once they open slices 1 to 7 must be granted in that order,
ahead of slice 0. On a patched copy of the arbiter the run failed:

.. code-block:: text

   write-back order after reset: slice 0 alone, then '{'h1, 'h2, 'h4, 'h3, 'h5, 'h6, 'h7}
   ERROR cycle 913: write-back grants after reset '{'h1, 'h2, 'h4, 'h3, 'h5, 'h6, 'h7}, expected '{'h1, 'h2, 'h3, 'h4, 'h5, 'h6, 'h7}

The sign-off mutant group then caught mutant 7 in the edge run, and the
group passes without the pending row that the top's mutants had:

=================================== ============ ============ =========
Run                                 Full draw    Control      Time
=================================== ============ ============ =========
0d07437, earlier bench (8d21dd2)    25 of 30     17 of 20     -
b4cef03, order case (16:52)         26 of 30     17 of 20     2,205 s
merge with f8a4cbf (17:33)          26 of 30     17 of 20     2,192 s
b4cef03, all cases (18:14)          26 of 30     17 of 20     2,276 s
=================================== ============ ============ =========

The four other survivors of the full draw (8, 10, 16 and 17) were read
again, and ``signoff/pending`` keeps their arguments in a project row. For
survivor 10 the change was also tried in every lane of every slice on a
copy of the lane control: 200 random seeds and the other runs of the slice
bench and 30 random seeds of the top bench all passed, while 29 of 60 slice
seeds ended up to 580 cycles earlier or later. It moves the timing of the
de-rate matcher and never its data, and the specification does not fix
that timing.

Not done
--------

- The branch with the earlier bench cases (closing flush, in-flight
  limit, header-only packet) was not in the repository, so they were
  written again. Every run now ends with a flush. The edge run closes the
  write channels under 20 small blocks, and the scoreboard fails when a
  block starts while 16 written-back blocks still wait for their last B
  response. It counts only written-back blocks, because a page-error
  block's entry may clear before its last beat has left the pins. A
  code-block packet with no LLR beats was already sent by the config run.
- The count runs on the RTL only, not on the netlists, and in the
  four-state simulator rather than in the sign-off bench's.
- The lock group gave no verdict in this worktree, which has no locked
  limits beside it; the limits files were not changed.
