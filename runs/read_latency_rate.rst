Read latency and the sustained rate
===================================

The design plan (section Sizes and margins) held that the 64 staging credits
let the block run at full rate up to about 250 cycles of DRAM read latency.
We measured the rate against the read latency on the sustained workload of
the top bench, with the RTL of f801dfd (unchanged since) and the bench of
85f7e49, which added the plusargs ``+read_latency`` and ``+ue_order`` (runs
of 00:27 on 26 December).

The workload is BG1, Zc 384, Ncb 25,344, K 8,448 with 24 filler bits,
E 8,448, Qm 4, rv 2, all retransmissions. Every read is answered a fixed
number of cycles after its AR: with a read latency of L, ``sbr_rvalid``
rises at the L-th rising edge after the edge that transfers the AR, and the
beat is taken at the next edge when ``sbr_rready`` is high. Write responses
come 100 cycles after the address, every AXI ready is high in every cycle,
and egress is always ready. The rate is the LLRs sent in the plan's
steady-state window divided by its cycles, both from the bench's
``window`` line. Two orders of UEs were run:

- consecutive (the default): eight consecutive code blocks of each of four
  UEs, so that each UE reads its page list once (4 page-list reads);
- turns: eight UEs of four code blocks take turns, so that every block
  misses the four-line page-list cache (32 page-list reads).

Each run is the top bench by the simulator, as ``tools/simulate.mk`` runs
it, with 2 threads and these sources and plusargs:

.. code-block:: text

   -f rtl/harq_top.f macros/fakeram_256x128.v macros/fakeram7_256x34.v macros/fakeregfile_128x64.v
   tb/cells/icg_model.sv -f tb/harq_top.f +test=workload +read_latency=L +ue_order=ORDER

.. code-block:: text

   workload: UE order consecutive, read latency 169
   FIGURE llrs_per_cycle 108.1
   window 1561 to 7223, 612224 LLRs
   FIGURE cycles 9360
   FIGURE max_reads_outstanding 171
   BENCH PASS

Results
-------

Every run ended in BENCH PASS. The window starts at cycle 1561 in every run,
and only its end moves.

============ ============ ============ ================= ==========
Order        Read latency LLRs a cycle Reads outstanding Run cycles
============ ============ ============ ================= ==========
consecutive  100          109.11       103               9,253
consecutive  125          109.11       127               9,255
consecutive  150          108.66       153               9,288
consecutive  160          108.51       163               9,318
consecutive  165          108.14       168               9,348
consecutive  168          108.23       171               9,359
consecutive  169          108.13       171               9,360
consecutive  170          107.97       173               9,377
consecutive  175          107.97       177               9,381
consecutive  200          106.96       203               9,487
consecutive  250          104.33       253               9,712
turns        25           109.24       28                9,247
turns        50           109.22       53                9,251
turns        75           108.28       77                9,337
turns        80           108.02       83                9,366
turns        81           107.94       84                9,376
turns        85           107.78       87                9,403
turns        90           107.39       93                9,448
turns        100          106.80       103               9,530
============ ============ ============ ================= ==========

Runs at 166, 167 and 173 (108.15, 108.14, 107.92) and at 82 to 84 (107.92,
107.77, 107.86) fill in the steps. Near the limit the figure moves by up to
0.1 from one latency to the next, since the window ends on a block's header,
so each limit is good to a few cycles.

- Consecutive blocks: at least 108 LLRs a cycle up to 169 cycles of read
  latency; 170 gives 107.97. The full rate of 109.1 holds to 125.
- UEs taking turns: at least 108 up to 80 cycles; 81 gives 107.94.

Cause
-----

The credits are not the limit. At 250 cycles the block has at most 253 reads
outstanding, about 32 a slice against its 64 credits, and 3 below the cap of
256 reads.

The limit is the head start of each block's page walk and prefetch. The
engine starts them when the dispatcher assigns the block's header, and the
dispatcher takes the header only after the previous block's LLR beats have
gone to their slice. We read the cycles with a probe around the bench (runs
of 00:30 on 26 December, not in the repository) that watched the
dispatcher's assignment and the slices' ``pf_valid`` and ``st_combining``,
in the consecutive run at 100 and the turns run at 50:

- Seven blocks in eight are assigned to a slice that is idle or about to
  be, 163 to 171 cycles before the block's combine phase starts, and 132 of
  those are its de-rate matching. The eighth of each round waits for its
  slice to finish, and is assigned 737 to 752 cycles ahead.
- With the page list cached, the first prior beat reaches the slice 111 to
  118 cycles after the assignment at 100 cycles of latency, one round trip
  and about 15 cycles of walk, AR issue and staging. With every page list
  missed, it comes 117 to 125 cycles after the assignment at 50 cycles, two
  round trips and about 20 cycles.

Once the round trips no longer fit in the 163 cycles, the block's combine
phase waits for its first prior beat, and the wait adds to its slice's turn.
The rate begins to fall between 125 and 150 cycles with cached page lists,
and between 50 and 75 when every block misses, since a miss costs one more
round trip.

The requirements set no read latency, and the block meets 108 at the
workload's 100 cycles with every page list cached. The documents now give
the head start and these limits, and the design is unchanged.

Other figures from the probe
----------------------------

The same probe, run on all nine runs of the bench, gave the figures that the
interface specification now states:

- ``ingress_ready`` rises at the 19th rising edge after ``rst_n`` rises,
  counting the edge that first samples it high as the first, after every
  release in every run; ``sbw_bready`` rises at the same edge, and no other
  valid or ready output rises earlier.
- Reply counters change 4 cycles after the last egress beat of a block
  (``blocks_done``), 3 cycles after an R or B beat with an error response
  (``bus_errors``, config run), and 2 cycles after the parser or a slice
  flags a length error. A second probe sent a two-beat configuration read
  as the first packet after reset: it was applied two edges after the
  parser took it, and its reply showed ``length_errors`` 0, while the reply
  to the packet behind it showed 1. The specification's other bounds (up to
  11 cycles for ``blocks_done`` when several streams finish together, and
  the bounds by packet order) are read from the RTL, not measured.
- In the edge run's write-order case the AW addresses leave for slices 0, 0,
  0, 1, 2, 3, 4, 5, 6, 7: three beats of slice 0, granted while it waited
  alone, sit between the grant and the pins.

Not checked
-----------

Write latency stayed at 100 cycles, and no run mixed the two orders or gave
reads a spread of latencies. The probe reads signals inside the design and is
not a check of the project.
