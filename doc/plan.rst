Pearlite-HARQ design plan
=========================

Pearlite-HARQ is the PUSCH HARQ soft combiner that sits between the demapper and the LDPC decoders of the
base-station baseband. It is built in ASAP7 for a 1.35 GHz core clock as one top level, ``harq_top``, and
eight copies of one hardened partition, ``harq_slice``. The ports, packet formats and ordering rules are in
the interface specification; this note gives the structure behind them, the sizes and margins and how we
derived them, and the clocking, floorplan and power plans.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - harq_top
     - ``io_regs``
     - pin registers and skid buffers for ingress and both AXI links
   * -
     - ``ingress_parser``
     - checks headers, drops illegal packets and cut packet tails, passes legal packets on
   * -
     - ``cb_dispatcher``
     - in-order packet sequencer: the in-flight table, slice assignment, the holds of the ordering rules
   * -
     - ``cfg_regs``
     - UE contexts, status counters, replies
   * -
     - ``softbuf_engine``
     - page walk with a page-list cache, prefetch with credits and beat spacing, write-back gather and
       AXI write issue, B tracking
   * -
     - ``egress_packer``
     - packs slice words into 256-bit beats, two slices a stream, inserts replies, egress registers
   * -
     - ``reset_sync`` and reset logic
     - two-flop synchronizer, reset pipeline, port gate
   * - harq_slice
     - ``slice_ctrl``
     - header capture, length check, k0 and filler range, phase sequencing, status
   * -
     - ``derate_matcher``
     - row split, row packers and bank scatter with read-add-write
   * -
     - ``llr_buffer``
     - seven 256x128 banks, their port multiplexers, the clear engine, the combiner's read-and-clear port
   * -
     - ``stage_buffer``
     - four 256x34 staging SRAMs, beat register, read-ahead buffer, credit return
   * -
     - ``combiner``
     - buffer sweep, prior expansion, saturating add, requantization, egress words
   * -
     - ``wb_buffer``
     - two 128x64 two-port SRAMs and the drain to the top

``LANES`` is 16. The RTL supports only 16: the bank word, the ``eg_`` word and the two groups a cycle of the
write-back are all tied to it, and a smaller value would leave partial words.

The counts came out well above the plan's 36,000 cells a slice, 35,000 at the top and about 320,000 in
all. We keep ``LANES`` at 16. It is the only value that the RTL supports, and the throughput goal of 108
LLRs a cycle needs it: at 8 lanes the combine phase doubles and the bound falls to about 60. Synthesis stays
within the locked cell limits (72,000 a slice and 70,000 at the top, with synthesis allowed 1.5 times that).
The table counts standard cells without taps, fillers or macros, from the current synthesis and from the
layouts of the first full pass (slice final layout, top placement and final layout); the last row gives the
top's layout with the repeater chains (placement of 00:04 and final layout of 00:11 on 25 December, run
record "Repeater chains on the read data and the band's buses").

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesis
     - Placed
     - Final layout
   * - ``harq_slice``, each
     - 36,000
     - 45,852
     - 47,703
     - 57,168
   * - ``harq_top``
     - 35,000
     - 78,028
     - 103,202
     - 151,008
   * - Block
     - about 320,000
     - 444,844
     - 484,826
     - 608,352
   * - Block with the repeater chains
     - about 320,000
     - 444,844
     - 489,890
     - 580,243
   * - Block with the repair on the route
     - about 320,000
     - 444,844
     - 489,890
     - 586,489
   * - Block with the read data branches
     - about 320,000
     - 444,844
     - 489,890
     - 587,171

Most of the excess lies in three places:

- Hold buffers: 8,528 in each slice (the plan counted about 2,600 on the SRAM inputs) and 36,489 at the
  top, where the first clock tree left the band's registers 69 to 201 ps apart. Together they are 104,713
  cells of the final block.
- Repair buffers at the top: 25,249 at placement and 35,547 in the final layout, mostly runs of small
  buffers on the band's long links.
- Synthesis: an inverter behind nearly every QN-only flop (27,194 scan flops at the top, 10,391 in a
  slice), the de-rate matcher's muxing (about 24,000 cells against 16,000 planned), the four column copies
  of the read data and the four ``cb_`` links with their skid entries (about 6,180 flops), and the soft-buffer
  engine's eight write-back gathers and tag storage.

With the repeater chains the top's final layout holds 122,915 cells against 151,008: 15,434 hold buffers
(36,489 before), 8,866 chain repeaters, and 20,018 repair buffers (14,706 for slew, 3,979 for timing,
1,333 for wire length). The repair on the extracted route and its hold rounds bring the top's final layout
to 129,161 cells (final layout of 08:20 on 25 December; run record "Repair on the extracted route"), and
the read data branches of the final fixes to 129,843 (final layout of 12:26; run record "Read data branches
in the final fixes").

Rates and throughput
--------------------

A slice cannot overlap de-rate matching and combining, because the seven banks hold one code block. It
spends about ``E/64`` cycles on the first and ``ceil(ncb/16)`` on the second. For the sustained workload
(BG1, Zc 384, Ncb 25,344, K 8,448 with 24 filler bits, E 8,448, Qm 4, rv 2) that is 132 and 1,584 cycles,
so eight slices give at most ``8 * 25344 / (132 + 1584) = 118`` combined LLRs a cycle. Two caps sit close
to it:

- Feed. A slice combining takes two groups a cycle, and the beat spacing gives it at most 15 groups in
  eight cycles. The staging SRAMs also read at most 15 groups in those eight cycles (see Staging below), so a
  head start cannot make up the deficit: the combiner runs at 15/16 while prior beats arrive, and the bound is
  ``8 * 25344 / (132 + 1690) = 111``.
- Write-back. Eight slices combining write 16 groups a cycle against 15 that one W beat a cycle carries.
  The slices combine 92% of the time, so the average demand is 14.8 groups a cycle (98% of the channel);
  the wb_buffer's 256 groups absorb the peaks.

The goal is at least 108 LLRs a cycle over the steady-state window of the workload run: eight consecutive
code blocks of each of four UEs, all retransmissions, with every read answered 100 cycles after its AR and
every write response 100 cycles after its address, one beat a cycle accepted on every AXI channel, and
egress always ready. The window starts when the eighth code block's first egress beat leaves and ends when
the last code block's header leaves egress, so that fill and drain are excluded. The rate depends on the
order of UEs and on the read latency (see the head start under "Sizes and margins").

Slice structure
---------------

Header and length. ``slice_ctrl`` takes the header when idle, computes ``k0`` by restoring division
(``q`` is at most 56, six steps), ``fs = k - f - 2*zc``, and starts the de-rate matcher. It then forwards
exactly ``ceil(E/64)`` LLR beats, padding a short packet with zero beats and dropping the extra beats of a
long one.

De-rate matcher. Each beat is split into ``qm`` rows (``f mod qm``). Row ``i`` of a beat holds a run of
consecutive ``e``, and so of consecutive buffer positions, apart from the filler gap and the wrap at
``ncb``. Row ``i`` starts at ``e = i*R``; its first position is found at the start of the block from the
data-position index ``v = (u(k0) + i*R) mod Nd``. A row packer per row turns runs into bank words. Word
``w = k div 16`` lives in bank ``w mod 7`` at address ``w div 7`` (1,584 words, addresses up to 226), and
consecutive words of a row step through the banks, so the packer tracks bank and address by counting. The
fakeram banks have no write mask, and every word holds zero at the start of a block, so every update is a
read-add-write, except a word that one row fills whole when ``E <= Nd``, which no other LLR can reach and
is written directly. Updates to one word are applied in the order that the interface specification
defines (beat, then row), with forwarding inside the read-add-write window of a bank.

LLR buffer. The bank inputs come from registers, and each bank's output goes into a register before any
logic. The combiner's port is a read-and-clear stream: ``cmb_start`` returns the sweep to word 0, each
``cmb_read`` reads the next word, and the data comes back on ``cmb_rdata`` exactly ``LB_READ_LATENCY``
(3) cycles later, while the buffer writes zero to that word in the following cycle. After reset the clear
engine writes zero to all 256 addresses of every bank in 256 cycles.

Staging. The ring has 64 slots of 16 group places, 15 of them used, so group ``j`` of a slot always lives
in SRAM ``j mod 4`` at address ``4*slot + j div 4``. A prior beat takes all four SRAMs in the cycle it
arrives (groups 0 to 3, straight from ``pf_data``) and in the three after it (4, 4 and 3 groups from the
beat register). The combiner reads four groups at a time in the other cycles into a read-ahead buffer of
20 groups; with 12 the fourth read of each eight-cycle window was blocked and the combine phase took about
2,014 cycles. Beats are at least 8 cycles apart while the slice combines. Because place 15 of every slot is
empty, SRAMs 0 to 2 each take four writes and four reads per beat, so in eight cycles the combiner can read 15
groups, not 16, and a head start in the ring does not raise that. With beats exactly 8 cycles apart the combine
phase of the workload block takes about 1,690 cycles (slice bench), against 1,594 with no prior.

Combiner and write-back. The combiner reads one bank word and two prior groups a cycle, adds, sends a
16-LLR egress word, and requantizes the two groups into the write-back SRAMs (even groups in one, odd in the
other, 128 each). The top drains them two groups a transfer. The combiner stalls when egress, write-back
or staging cannot keep up; nothing is dropped.

Top structure
-------------

The packet path is ``io_regs`` -> ``ingress_parser`` -> ``cb_dispatcher`` -> slices, all at one beat a
cycle. The dispatcher handles packets in order. A code-block header is assigned to the slice that will free
next (a queue of slices in the order they started combining, idle slices first) and gets an in-flight
entry; the engine starts its page walk and prefetch at once, behind that slice's current block in the
staging ring, and the dispatcher forwards the header and LLR beats when the slice is idle. Configuration
packets wait as the interface specification says, then ``cfg_regs`` applies them and sends the reply.

The engine keeps a page-list cache of four beats (UE, beat index, eight page addresses), least recently
used, so eight consecutive code blocks of one UE pay one page-list round trip. Each in-flight entry keeps its
page address. Reads go out in one ID, so R beats return in AR order. A tag FIFO of 256 entries gives each
returning beat's target (page-list, or the slice whose staging it fills). The R pin register captures a beat
only when ``sbr_rready`` was high, and the engine raises ``sbr_rready`` a cycle ahead only when the beat that
would come can be forwarded at once. Each column's copy of the data register takes the beat straight from
the pins, and the engine's ``pf_valid`` registers load at the same edge, so in the next cycle the beat stands
at the slices of every column with the valid of the one that owns it. Its slice writes it into the staging
SRAMs in cycles 2 to 5 of its pin. A beat for a slice that received one in the last 4 cycles (8 while it
combines) is held at the pin by ``sbr_rready``.

Write-back beats are gathered per slice, 15 groups a beat, and issued as one AW and one W. A FIFO of 256
entries keeps the in-flight entry of each outstanding write, and the last B of a block clears its entry.

Each slice column (slices ``2c`` and ``2c+1``) has its own link stage for the code-block beats, a
two-entry skid buffer with a registered ready placed next to the column, so a slice's ``cb_ready`` is used
only there, and its own copy of the R data register, loaded from the pins, which drives only that column's
``pf_data``. The page addresses of a page-list beat are kept in a register of their own under the pins. The
wire from the pins to the farthest copy is budgeted under "Timing rules". The parser's output register is
the dispatcher's head beat. A code block that is not written back clears its in-flight entry when its last
beat leaves the egress pins.

Internal interfaces of the top are registered at the sending side. ``io_regs`` gives the engine the R beat
as a one-cycle pulse (``core_r_valid``) with no back-pressure, and the B response the same way.

Sizes and margins
-----------------

- Staging credits: 64 slots. At 100 cycles of DRAM latency a combining slice has about 13 beats in flight
  and needs 14 in the ring, 27 in all; at 250 cycles, 32 in flight and 46 in all. Both fit in 64, so the
  credits do not limit the rate.
- Head start: the engine starts a block's page walk and prefetch when the dispatcher assigns its header,
  and the dispatcher takes that header only after the previous block's LLR beats have gone to their slice.
  On the workload run that leaves 163 cycles before the block's combine phase for seven blocks in eight,
  132 of them its de-rate matching. The page-list read (on a cache miss), the first prior read and about
  15 cycles of walk, issue and staging must fit in it, or the combine phase waits for its first prior beat.
  The rate holds at least 108 LLRs a cycle up to a read latency of 169 cycles with eight consecutive code
  blocks per UE, and up to 80 when UEs take turns and every block misses the page-list cache (run record
  "Read latency and the sustained rate").
- Outstanding transactions: 256 reads and 256 writes at most, one beat a cycle on each channel at 250
  cycles of latency.
- In-flight table: 16 code blocks. A slice holds at most its current block, its assigned next block and the
  write-back tail of its previous one.
- Egress: two slices at 16 LLRs a cycle fill one 32-LLR stream. The header beat of each block costs one beat
  in 793.

Clocks, modes and reset
-----------------------

``core_clk`` is created on port ``clk`` at 740.7 ps in mode ``func`` (``scan_en`` = 0), and ``scan_clk``
on the same port at 5 ns in mode ``shift`` (``scan_en`` = 1, ``rst_n`` held at 1). The chip's clock
controller puts one of them on ``clk`` at a time, so no path is timed between the two.

``rst_n`` goes through the two-flop synchronizer ``reset_sync`` (no asynchronous clear, outside the scan
chains). Its output clears the port gate at once, then runs down a pipeline of two stages at the top and two
more in each slice. The port gate gates every valid and ready output from a register, so outputs change
only on clock edges and close before any register behind them is reset; it opens 16 edges after the
synchronizer releases. Every other register has a synchronous reset. A reset drops every transaction
outstanding on the soft-buffer links, so the memory bridge's side of both links is reset with ``rst_n`` too
(Pearlite-HARQ integration notes, section Reset of the memory bridge).

At the top the clock port drives a trunk straight down into the band, to the middle of a spine that runs
east and west along the band's middle line. Each half reaches a node between two columns through one repeater,
and each node drives the taps of its two columns, so every tap lies behind the same three cells and 321 um of
wire. A tap stands over its column's slice clock pins and drives both slices, the south one over the north
slice on M7 to a buffer in the channel between the rows, and the leaf tree of the column's share of the band
with its clock gates. Delay buffers bring the leaf trees and the slices' registers, counted through the
slices' timing views, to one arrival. The farthest slices set that arrival at about 565 ps at SS (run record
"Clock structure of the top").

The minimum reset length is 8 cycles: 2 for the synchronizer to capture ``rst_n`` safely, and enough that
each pipeline stage holds reset over at least one edge at which its clock gates are open. Each coarse clock
gate's enable is the unit enable OR the unit's local reset, and the gate's latch passes the enable one cycle
later, so a register behind a gate needs two cycles of local reset. We leave margin to 8.

Scan and clock gating
---------------------

Full scan. Flops are swapped to SDFH after the floorplan and stitched by location after the first global
placement; chains invert because SDFH has only QN. Each slice has four chains. Each of the 32 top chains is
one slice chain followed by a share of the top's flops. With the read data in five cycles the top has 26,884
scan flops and each slice 10,391, 110,012 in all, so 32 balanced chains hold up to 3,439 flops: a slice chain
of 2,598 followed by up to 841 of the top's. The floorplan check holds the chains to that 3,439 (the first
plan's 3,000 rested on its smaller flop count), and fails on a limit one flop short. Coarse clock gates
(``clock_gate`` wrapper on ``ICGx1_ASAP7_75t_L``) gate the de-rate matcher, the combiner, the staging writer
and the engine's channels; their test enable is ``scan_en``.

Floorplan
---------

The block is a 2:1 rectangle of 868.32 x 434.16 um. A band 110.16 um tall runs along the north edge under
the pin field and holds all top logic. Two rows of four slices sit below it in R0 with their pins facing
north, with channels of 10.8 um between slices, between the rows and at both ends. Pins are on M5 and M7
along the north edge at a pitch of 0.196 um, from the west: a free span as wide as egress, ingress,
soft-buffer read, clock, reset and scan, soft-buffer write, egress. The band under the free span is held at
25% density during global placement, as room for the repeaters of the egress route that an ECO moves there.

The slice is 203.04 x 155.52 um. Its netlist with scan flops (7,328 um2), taps and its 13 SRAMs (11,893 um2)
fill 62% of the core. Staging and write-back SRAMs stand along its north edge by the ``pf_`` and ``wb_``
pins, the seven banks along its south edge in back-to-back pairs, logic between. The slice's outline
follows from the netlist at that density; the block's from the slice, the channels and the band, at 2:1.

Each column's pin registers (its ``cb_`` link and its copy of the R pin register) are fenced in a strip
48 rows tall at the foot of the band over the ``cb_`` and ``pf_`` pins of the column's north slice. Left to
the placer they were drawn to the band's centre, up to 200 um from their pins. Slices route M1 to M6 and the
top M1 to M7; M8 and M9 carry power. The run records give the measured figures.

Power
-----

The slice grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, supply pins on M6, and M5 straps
over the SRAMs' M4 supply pins. The top has M7 straps that land on the slices' M6 pins and an M8/M9 mesh,
fed at modelled bump sites on M9. The static IR budget of 3% is shared as 2.0% for the top and 1.0% inside a
slice. SRAM power is taken as 2.4 mW per 256x128 and 0.9 mW per 256x34 or 128x64, added to a copy of the
SRAM Liberty without its own power groups, made at build time.

The top's static drop is taken from modelled flip-chip bumps on M9, as the layout has no bump layer. The M9
straps, 3.2 um wide, run north to south in pairs, VSS to the west, with centres 4.2 um apart, one pair
every 10.8 um. The M8 pairs, 1.6 um wide, run west to east at the same pitch. The bumps stand every 43.2 um,
on every fourth pair of each layer, with their rows half a pitch north of the first M8 pair, so that one row
lies over the foot of the band, where the link registers and their clock buffers draw the most current. The slices alone draw 8 x 106.7 mW (the slice's sign-off power run, run record "Slice from global
route to GDS") over the block's 0.377 mm2, about 2.3 W/mm2, and the drop between bumps grows with the area
that each bump feeds, which an 86.4 um pitch would make four times larger. Each site stands at the crossing
of an M9 pair and an M8 pair, so a bump's current divides into both layers under its pad. VDD and VSS
alternate along every row and column. A pad covers both straps of its pair and feeds only its own net's
strap, at points along the 16 um under it. M9 is thin, so a single point a bump would read a larger drop
than the pad gives.

Between the bumps the current spreads in the M8 and M9 mesh. A 1.6 um strap of either layer has 0.25 ohm
per um, so a mesh with one strap of each net every 43.2 um gives each net 10.8 ohm a square in each
direction. On the first routed top that mesh carried the largest part of the top's drop (run record "Static
drop of the top by join"). At 10.8 um M8 takes 30% of its area and gives each net 2.7 ohm a square. M8 may
not be wider than 2.0 um, so it keeps the 1.6 um whose via arrays have passed the kit's rules. Once the mesh
is that fine, most of what is left lies where a bump's current leaves the 16 um of strap under its pad, so
M9 is twice as wide (59% of its area, 1.35 ohm a square for each net). The M8-M9 vias keep their 0.114 um
cut pitch.

.. list-table::
   :header-rows: 1

   * - Pitch
     - Array
     - Bumps per net
     - Pad
     - Feed points per pad
   * - 43.2 um in x and y
     - 20 columns x 10 rows
     - 100 VDD, 100 VSS
     - 16 x 16 um
     - 4, 4 um apart on the net's M9 strap

``flow/bumps.py`` computes the sites from the mesh settings and writes their feed points into the top's
sign-off configuration (``make bumps``). The strap positions agree with the top's floorplan of the run of
16:06 on 24 December. The site coordinates are given in the Pearlite-HARQ integration notes, section Power
and bump sites. The measured drop, read join by join, is in the run record "Static drop of the top by join".

Timing rules
------------

- The period leaves about 600 ps for logic after flop overhead, uncertainty and OCV. Stages are cut by
  structure, never by a multicycle path.
- SRAM outputs go into a register before any logic beyond one multiplexer; SRAM inputs come from registers.
- The banks and write-back SRAMs are clocked about 50 ps before the flops that feed them, the staging SRAMs
  with them. An SRAM input needs 55 ps of hold (60.5 with derate); a clock 50 ps late raises that to about
  110 ps, and the slice's tree then needed 11,174 hold buffers and still missed by 66 ps (run record "Clock
  tree of both levels"). Clocked early, the write paths lose 50 ps, which they can spare, and the read paths
  gain it.
  The one exception is the staging write of a prior beat's first four groups, which comes from the column's
  copy of the R data register through the wire down to the slice and one multiplexer. Its hold is the top's: the slice's
  constraints take a minimum input delay of 50 ps on ``pf_valid`` and ``pf_data``, which the top meets
  against the hold arcs of the slice's timing views, and flat timing checks across both levels. With a
  minimum of 0 the routed slice missed hold at FF by 15.9 ps on 103 of these inputs, and with 30 by 9.9 ps, since
  at FF the staging SRAMs are clocked up to 39 ps after the mean of the registers.
- Long band wires get a register about every 300 um.
- The one long wire without a register is the R data from the ``sbr_rdata`` pins to the farthest column
  copy, about 100 um down to the band's foot and up to 500 um along it, so that a beat reaches its staging
  SRAMs within five cycles of its pin. At the revision's input delay of 385 ps it has 740.7 - 385 - 22 =
  333.7 ps, and about 300 ps after the flop's setup and 5% OCV. Repeaters at the best wire's pitch take 20
  to 33 ps per 100 um, 120 to 200 ps for 600 um. The base's 300 ps input delay leaves 85 ps more. The
  copies' clock gates take their enable from the ``sbr_rready`` register, not from the pins, so the gates'
  earlier clock does not shorten this budget. The hold buffers that the copies under the pins need stay
  off the farthest column's chains, which start from a buffer of their own at each pin (run record "Read
  data branches in the final fixes").
- LVT throughout, SLVT only where a path needs it, at most 32% of cells.

Protocol models
---------------

The ordering rules of the soft-buffer engine were model-checked in Murphi before its RTL was written
(``make model``, which needs the Rumur checker). Each model also runs with one rule switched off, and each of
those variants must fail, so the model is seen to catch the fault that the rule prevents.

``murphi/softbuf_order.m`` models three packets of one UE and one code block, each a code block (first
transmission or retransmission) or a configuration write, with two beats a block. The memory serves reads in
order and writes in order, but the two channels are independent, so a read can pass an earlier write whose B
has not returned. It checks that every prior read sees the newest earlier block's data, that the final page
holds the newest block, that each block uses the page list of its place in packet order, that no write reaches a
page after it is given to another UE, and that the run cannot stop early. The variants and what they showed:

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Counterexample
   * - hold a code block while its ``(ue, cb)`` is in flight
     - a retransmission reads a beat before the earlier block's write of it lands
   * - the same hold for first transmissions
     - an older retransmission reads a beat that a newer first transmission has already written
   * - hold a configuration write while its UE is in flight
     - an older block writes back into pages that now belong to another UE
   * - drop the UE's cached page list on a configuration write
     - a later block uses the old page list

``murphi/inflight_pipeline.m`` models the dispatcher cycle by cycle: stage 1 looks a header up in the in-flight
table, stage 2 allocates an entry one cycle later, and a B response may clear any entry in any cycle. A header
that matches, or finds no free entry, waits in stage 2 and is looked up again every cycle. Without a bypass,
two back-to-back headers of one ``(ue, cb)`` both miss and take two entries; the RTL therefore compares stage 1
with the entry that stage 2 allocates in the same cycle. Each counterexample is a case of the top bench.

The models leave out the page contents beyond two beats, credits and beat spacing (which the bench's
assertions cover), more than one UE and code block, and the reset. Both run in under a second.
