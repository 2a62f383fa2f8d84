Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards.
A second round read the plan again for ordering and reset cases. Each row gives the failing case, the fix and
the test or run that covers it. "Open" in the last column means that the covering run has not been made yet;
the run records say when it was.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 50 um top band has 1,822 M4 and M6 tracks, and the busiest cut needs about 1,900 wires in the base and
       about 2,900 once the ECO routes egress west across it.
     - high
     - Band of 110.16 um, sized from that cut at about 70% use; the outline became 868.32 x 434.16 um once the
       slice grew to its netlist (run record "Outlines at the start utilization").
     - Top global route with no overflow at both egress pin positions: with egress at the west end the busiest
       cut carries 3,566 nets, 66% of the M4 tracks and 57% of M6 (run record "Global route of both levels",
       with the congestion maps).
   * - With a 136-bit link and reads first, a combining slice writes a beat's last groups 12 cycles after the
       pin, and a new beat overwrites the one-beat register.
     - high
     - R data goes from the pin register to every slice in one cycle; a beat takes all four staging SRAMs for
       four cycles; the combiner reads four groups at a time into a read-ahead buffer of 12; one ARID; beats for
       one slice at least 8 cycles apart while it combines.
     - RTL assertions in the staging writer (last write within 3 cycles of arrival, no write waits) and in the
       engine (spacing), fired by both benches; the count from ``sbr_rdata`` to each beat's last staging
       write over every run of the top bench (``make check-read-latency``); slow-corner path from the R pin
       register to the farthest staging SRAM (open).
   * - The ECO moves egress about 520 um west; moved egress registers would stay on frozen east clock leaves.
     - high
     - Egress registered in egress_packer mid-band in both revisions; the ECO only re-buffers the pin nets.
     - Timing of the egress ports at both pin positions on the top's global route (``flow/top_egress_west.tcl``,
       run of 20:45): -26.7 ps at the east end; -2,171.7 ps at the west end on the base layout's drivers before
       any repeater, which is what the ECO adds; hold met at both (+23.6 and +350.0 ps). Open until the ECO's
       repeaters are placed and timed.
   * - Registers behind a closed coarse clock gate never see the synchronous reset.
     - high
     - Each gate's enable is the unit enable OR the unit's local reset; the minimum reset length counts the
       gate's latch.
     - Four-state run with no unknown control output after reset; the benches' reset runs from a random start.
   * - A retransmission dispatched right after its first transmission is prefetched between two write bursts
       of the earlier block.
     - high
     - In-flight table of (UE, code block) from dispatch to the last B response; a matching block waits.
     - Murphi model of the ordering; top bench case with back-to-back transmissions of one code block.
   * - A reset in mid-burst leaves the memory bridge owing beats; the pin registers clear late; a reset in
       mid-packet makes the parser read LLRs as a header.
     - high
     - Outputs gated by a registered port gate; the memory bridge's side of both links is reset with rst_n;
       the parser discards beats until ``ingress_first``.
     - Top bench reset runs in mid AXI burst, mid code block and mid configuration write, each followed by a
       transfer in the first cycle allowed.
   * - The throughput bound ignored the feed cap and two DRAM round trips before the first prior beat.
     - medium
     - Page-list cache; the plan states the head start that the bound needs.
     - The workload's ``llrs_per_cycle`` against the goal of 108; stalls run at 250 cycles of latency.
   * - Bursts cannot be fed or drained at one beat per 7.5 cycles a slice without a large buffer, and AXI4 has
       no write interleaving.
     - medium
     - Single 64-byte transactions, 256 reads and 256 writes outstanding at most, stated in the interface
       specification.
     - Bench DRAM model that checks the burst length and counts outstanding transactions; bursty returns in the
       stalls run.
   * - Egress beats carried no header or type, so a decoder could not tell two interleaved blocks or a reply.
     - medium
     - ``egress_type`` and a header beat per block; egress is 1,056 pins wide.
     - Bench decoder model that rebuilds blocks and replies from a shared stream.
   * - The SRAM Liberty already carries about 3.6 mW of clock power a macro, so adding the stated figures
       double-counts them.
     - medium
     - Power and IR runs read a copy of the SRAM Liberty without power groups, plus the stated 2.4 and 0.9 mW.
     - Power and IR at both levels with the stated bump sites (open).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A newer first transmission of one (UE, code block) needs no prefetch, so it is not held; an older block
       stalled at egress then writes its old values over the newer ones.
     - high
     - Every code block, first transmissions included, waits while its (UE, code block) is in flight.
     - Murphi variant without the hold for first transmissions fails; top bench case with a first transmission
       behind a stalled older block.
   * - If read spacing counts beats, a lone combining slice hangs; if it counts cycles, a DRAM pause followed by
       back-to-back returns overruns the staging input.
     - high
     - Spacing counts cycles at the slice's input; the engine holds a beat at the pin with ``sbr_rready`` until it
       can be forwarded, so the memory's bursts never reach the slice closer than 4 cycles (8 while combining).
     - DRAM pauses followed by back-to-back returns in the stalls run; spacing assertions in the RTL.
   * - A configuration write can redirect the write-back of blocks that arrived before it, and cached pointers can
       overwrite pages given to another UE.
     - high
     - A configuration write waits until no in-flight entry has its UE, then the UE's cached page list is dropped
       and the write applied.
     - Murphi variants without the hold and without the drop fail; top bench configuration run.
   * - The first complete packet after every reset is discarded, because the parser cannot tell a cut packet's
       tail from a new packet.
     - high
     - New pin ``ingress_first``; after reset the parser discards beats only until one arrives with it high.
     - Top bench reset run with a configuration packet as the first packet after reset.
   * - Gating valid and ready with an asynchronously cleared signal changes them between clock edges while the
       neighbours still run.
     - high
     - The synchronizer samples the assertion of ``rst_n`` too; a register drives the port gate, which closes
       before internal reset starts and opens after it has ended everywhere.
     - Top bench reset run checks that outputs change only on clock edges and close before the internal reset.
   * - Saturated repetition sums depend on an accumulation order that the plan left open.
     - medium
     - The interface specification fixes the order (by beat, then row, then column, saturating after each
       addition); the reference model and the matcher follow it.
     - Model self-check with a case where the order changes the result; edge runs with repetition in both
       benches. The matcher's order is checked by these runs, not proved.

Found during layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan clocks the SRAMs about 50 ps after the flops that feed them. An SRAM input needs 55 ps of hold,
       so a later clock raises the hold to be padded to about 110 ps: the slice's tree then took 11,174 hold
       buffers and still missed by 66 ps.
     - high
     - The banks and write-back SRAMs are clocked about 50 ps early, the staging SRAMs in step (plan, "Timing
       rules"); the write paths give up the 50 ps, the read paths gain it.
     - Slice clock tree runs with both settings (run record "Clock tree of both levels"); hold at the slice's
       sign-off.
   * - The placer draws each column's pin registers towards the band's centre, up to 200 um from the slice pins
       that they drive; the links then miss by up to 367 ps.
     - high
     - Each column's ``cb_`` link and R pin register copy are fenced in a strip at the band's foot over the
       column's north slice (plan, "Floorplan").
     - Top placement of 18:58 meets setup (run record "Timing repair at placement").

   * - With each column's R register copy fenced over its column, ``sbr_rdata`` runs up to 490 um from the
       pins in the 300 ps that the port's budget leaves; on the global routes 581 of 731 failing ends were
       these inputs, the worst at -190 ps (top global route of 00:20).
     - high
     - One pin register under the pins, and the column copies load from it one cycle later, with the slices'
       ``pf_valid`` (plan, "Top structure"). A beat reaches the staging SRAMs in cycle 6; the 64 staging
       credits, against 27 needed at 100 cycles of latency, absorb the cycle.
     - Top bench, all runs, 109.1 LLRs a cycle as before; top global route of the next run. The read data
       count finds cycle 6 on every prior beat, which ``signoff/pending`` lists against the requirement's
       five (run record "Top bench: read data cycles and write-back order").
   * - The staging SRAMs are clocked up to 39 ps after the registers' mean at FF, so ``pf_data`` straight into
       them missed hold by 9.9 ps with a 30 ps minimum input delay.
     - medium
     - The top guarantees 50 ps of minimum delay on ``pf_valid`` and ``pf_data`` (slice constraints, "PORT
       BUDGETS"), which its timing meets against the slice views' hold arcs.
     - Routed slice of 00:30 meets hold at FF (run record "Macro clocks on the routes"); flat timing.
