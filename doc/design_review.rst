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
     - Page-list cache; the plan states the head start (163 cycles from a block's assignment to its combine
       phase) and the read latency up to which it holds the goal.
     - The workload's ``llrs_per_cycle`` against the goal of 108 (109.1 at 100 cycles of read latency), and
       the workload at read latencies of 25 to 250 cycles: 108 holds up to 169 cycles with eight consecutive
       code blocks per UE and up to 80 with every block missing the page-list cache (run record "Read
       latency and the sustained rate"). The stalls run, at 250 cycles, measures no rate.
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

Revision 2
----------

The revision of the plan after the first full pass was reviewed in the same way, with the first pass's
measured figures, as first written with a band across the middle of the block and the north row mirrored.
The last rows are the RTL changes that the revision made after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A band across the middle leaves the two slice rows 110 to 123 um apart, against the specification's
       channels of at most 12 um between slices.
     - high
     - The band stays on the north edge over two rows of four slices with 10.8 um channels, and the revision
       works inside that floorplan.
     - The floorplan check's channel, row and orientation items on every placed top in CI; they pass on the
       placement of the RTL of 0d07437 (CI run of 8d21dd2). Its one rejected bad input moves a slice pin to
       the west edge; no bad input tests the channel item yet.
   * - The band's edge that takes the slice pins and the descending nets still carries about 79% of the first
       pass's wires, and the link registers sit where the pins escape, so the congestion that stopped the
       router (6,517 violations at y = 320 to 340 um) moves with it.
     - high
     - The foot is budgeted by column and by layer from the global route (near-slice escapes on M3 and M5,
       far-row nets on M7, horizontal buses on M4 and M6, each under about 70% of its tracks). Each column's
       registers are placed by script over the pins they drive, over as many rows as their via stacks need,
       with the horizontal buses above them.
     - Global route congestion by column and layer (``flow/foot_usage.py``) against the first pass's
       violation map (run record "The band's foot, the far row's links and scripted repeaters"): with the
       registers placed at their pins the middle columns' M4 and M6 fell from 84-86% and 73-75% to 63-76%
       and 52-64%, but no such global route came free of overflow (best 82 edges, -161.6 ps), so that
       placement is not in the flow and its detailed route was not run. Open.
   * - The static drop is about five times the top's 2.0% share (9.79% on VDD and 10.82% on VSS in the first
       full sign-off run), and changing the M7 straps alone gains at most about a tenth of it.
     - high
     - The drop is read by join (bump to M9, M9 to M8, M8 to M7, M7 to the slices' M6 pins) on the first
       pass's database before the grid changes, the 2.0% is shared among the joins, and the M8 and M9 widths
       and the modelled bump sites may change.
     - The sign-off ir group at the top, with a table by join in its run record ("Static drop of the top by
       join"): on a candidate of the routed top with the revised grid the top's own joins take 0.91% and
       1.10%, and the whole reads 4.74% on VDD and 5.53% on VSS (ir run of 17:41). Open: most of the rest is
       the analysis drawing each slice's current at the centre of its supply pins.
   * - The read data to the column copies was budgeted at 740.7 - 300 ps, leaving out uncertainty, setup and
       OCV, and the ECO raises the input delay to 385 ps with the clock tree and flops frozen.
     - high
     - The pins feed the column copies directly (the first RTL change below). The wire is budgeted at 385 ps
       with uncertainty, setup and OCV, about 300 ps for up to 600 um (plan, "Timing rules"), and its
       repeaters are placed by script at the best wire's pitch.
     - The read data check (``make check-read-latency``) on the RTL of bfcff33: the last staging write of
       each of the 18,529 prior beats in the nine top bench runs comes by cycle 5, and a limit of four cycles
       fails. Setup of ``sbr_rdata`` to the column copies at SS in the base revision after the detailed route
       of the CI run of 6c25c68: -181.4 ps, 553 missing ends, most into column 3's copy, with the repair's
       buffers in place of scripted repeaters. With scripted chains of BUFx12f every 150 um and the copies
       clocked later (run record "Repeater chains on the read data and the band's buses"): no read data end
       misses at the global route of 00:04, and 9 ends into column 3's copies miss by up to 33.0 ps after its
       detailed route (run of 00:11) at the base's 300 ps. At the ECO's 385 ps the read data inputs read
       -136.1 ps on the ECO's global route on that base (run of 00:20 on 25 December). Open.
   * - The band's clock insertion (about 340 ps with the slices' offset) was added to every output path, which
       then failed egress and ``sbw_`` by 125 to 165 ps.
     - none
     - Not a fault: the constraints count port budgets from the registers' mean clock arrival (constraints,
       "PORT BUDGETS"), as sign-off does, so the insertion delay is not part of a port path.
     - Sign-off port budget items. In the base revision's first full sign-off run (07:19) every egress and
       ``sbw_`` output met its budget at SS, TT and FF, and ``scan_out[29]`` missed by 92.6 ps (pending). Not
       run yet for the ECO revision.
   * - M7 over the north-west slice was not reserved for the ECO's egress route in the mirrored floorplan.
     - minor
     - Moot with the first row: the ECO's egress route stays in the band, whose part under the free span is
       held at 25% density during global placement.
     - Top global route with the egress nets at both pin positions (run record "Global route of both
       levels"); on the foot's revised placement of 17:28 the egress nets at the west position kept 2 tracks
       of overflow (run record "The band's foot, the far row's links and scripted repeaters").
   * - The column copies loaded from a pin register one cycle after the pins, so a prior beat's last groups
       reached its staging SRAM in cycle 6 of its pin, against the requirement's five (all 18,529 beats of
       the nine top bench runs on the RTL of b4cef03).
     - high
     - RTL change f8a4cbf: the copies load from the pins, with clock gates enabled by the ``sbr_rready``
       register, and the engine's ``pf_valid`` registers drive the slices. The page addresses of a page-list
       beat keep their own register under the pins.
     - Top bench (12 runs, 109.1 LLRs a cycle as before), slice bench, read data check (cycle 5), four-state
       check, equivalence of the synthesized top, top mutants 25 of 30 on f8a4cbf with the five survivors
       that were already listed (mutants run of 16:09, 2,274 s at 2 jobs). The top's layout of this RTL went through detailed routing in the CI run of 6c25c68 (-181.4 ps, see the R4 row).
   * - ``pk_ready`` came from the head beat's kind, decoded in the dispatcher's decide state, and from the far
       links' ``in_ready``, and drove the enables of the parser's 518 payload registers: 8 levels and 725 ps
       into the payload on the synthesized top, and the links' ready loop missed by 142 ps at the global
       route of 09:32.
     - high
     - RTL change 58f8f16: the parser's payload registers are clock gated, so ``pk_ready`` reaches one gate,
       and the dispatcher registers the head's kind and whether a configuration packet may go at the lookup.
     - Run record "Band paths in the RTL": 4 levels and 497 ps into the payload, and 9 levels and 324 ps from
       a link's ``in_ready``. Top bench with the same 9,245 cycles, four-state check, equivalence of the
       synthesized top; with the bench of bfcff33, top mutants 26 of 30 and 17 of 20 in control logic
       (mutants run of 17:18, 2,156 s at 2 jobs) and coverage 99.7% of lines and 98.9% of branches. The top's
       layout of this RTL went through detailed routing in the CI run of 6c25c68 (-181.4 ps, see the R4 row).
   * - The prefetch push reached the third register of the read tag FIFO and the 256 write enables of its
       array through 16 levels (706 ps), and the pop that picks between two array entries went through the
       array's read decoder.
     - medium
     - RTL changes 58f8f16 and 9dd8d63: the array is written a cycle after the push from registers, and the
       third tag is chosen after the edge from two entries read a cycle ahead, or from the write register.
     - Run record "Band paths in the RTL": push to the tag registers 11 levels and 542 ps, to the array from
       registers 4 levels; the array read keeps 11 levels. Top bench with the same 9,245 cycles, four-state
       check, equivalence of the synthesized top, and the mutants and coverage of the row above. The top's layout
       of this RTL went through detailed routing in the CI run of 6c25c68 (-181.4 ps, see the R4 row).
