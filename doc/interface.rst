Pearlite-HARQ interface specification
=====================================

Pearlite-HARQ takes demapped, descrambled LLRs of NR PUSCH code blocks, undoes the rate matching into the
circular buffer, adds the soft values that DRAM holds from earlier transmissions, and sends the combined
LLRs to the LDPC decoders. A compressed copy of each combined buffer is written back to DRAM for the next
retransmission. This document gives everything that is seen at the ports of ``harq_top`` and of its
hardened partition ``harq_slice``, with the packet formats and the outcome of every case where requests
meet. The reference model (``model/harq_model_pkg.sv``) follows this text, and both testbenches are
written from it.

All ports are synchronous to ``clk``. Every valid/ready pair follows the AXI rules: a transfer happens on a
rising edge where both are high, the sender keeps its payload and valid stable until the transfer, and
valid never waits for ready.

Notation
--------

- LLR: an 8-bit two's complement soft value. A positive LLR means that the bit is more likely 0.
- ``sat(x)``: ``x`` clamped to [-127, 127]. Every stored or sent LLR lies in that range.
- ``f``: the index of an LLR in the order received (the output of the bit interleaver, 38.212 section 5.4.2.2).
- ``e``: the index before bit interleaving; ``k``: a position in the circular buffer, 0 to Ncb-1.
- A group is eight consecutive buffer positions ``8g`` to ``8g+7`` in the compressed DRAM format.

Top-level ports
---------------

Pins are listed in their order along the north edge, from west to east. In the base revision a free span
as wide as the egress group comes first. In the ECO revision the egress group takes that span, and the
other groups stay where they are.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Meaning
   * - ingress
     - ``ingress_valid``, ``ingress_ready``
     - in, out
     - 1, 1
     - beat handshake
   * -
     - ``ingress_data``
     - in
     - 512
     - one beat: a header, or 64 LLRs (LLR ``f`` of the beat in bits ``8(f mod 64)+7 : 8(f mod 64)``).
       Lanes of the last beat past E carry no LLR and are ignored.
   * -
     - ``ingress_first``, ``ingress_last``
     - in
     - 1, 1
     - first and last beat of a packet (both high on a one-beat packet)
   * - soft-buffer read
     - ``sbr_ar*``
     - out (``arready`` in)
     - 67
     - AXI4 read address: ``arvalid``, ``arready``, ``araddr[39:0]``, ``arid[3:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``
   * -
     - ``sbr_r*``
     - in (``rready`` out)
     - 522
     - AXI4 read data: ``rvalid``, ``rready``, ``rdata[511:0]``, ``rid[3:0]``, ``rresp[1:0]``, ``rlast``
   * - clock, reset, scan
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (shift clock in scan shift); asynchronous active-low reset
   * -
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - scan shift enable and 32 chains
   * - soft-buffer write
     - ``sbw_aw*``
     - out (``awready`` in)
     - 67
     - AXI4 write address, same fields as ``sbr_ar*``
   * -
     - ``sbw_w*``
     - out (``wready`` in)
     - 579
     - ``wvalid``, ``wready``, ``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``
   * -
     - ``sbw_b*``
     - in (``bready`` out)
     - 8
     - ``bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
   * - egress
     - ``egress_valid[3:0]``, ``egress_ready[3:0]``
     - out, in
     - 4, 4
     - one handshake per stream ``s``
   * -
     - ``egress_data[1023:0]``
     - out
     - 1024
     - stream ``s`` in bits ``256s+255 : 256s``
   * -
     - ``egress_last[3:0]``
     - out
     - 4
     - last beat of a packet
   * -
     - ``egress_id[11:0]``
     - out
     - 12
     - source slice of the beat, stream ``s`` in bits ``3s+2 : 3s``
   * -
     - ``egress_type[7:0]``
     - out
     - 8
     - beat type, stream ``s`` in bits ``2s+1 : 2s``: 0 header, 1 LLRs, 2 reply

AXI attributes are constant: ``arlen`` and ``awlen`` 0 (one beat), ``arsize`` and ``awsize`` 6 (64 bytes),
``arburst`` and ``awburst`` 1 (INCR), ``arid`` and ``awid`` 0, ``arlock`` and ``awlock`` 0, ``arcache`` and
``awcache`` 4'b0011, ``arprot`` and ``awprot`` 0, ``wstrb`` all ones, ``wlast`` 1. Every address is a
multiple of 64. ``bready`` is high whenever the block is out of reset. The block never has more than 256
reads or 256 writes outstanding, so the memory bridge must accept that many to run at full rate. The rate
also depends on the read latency, counted from the rising edge that transfers an AR to the edge after
which its R beat is valid. On the sustained workload (Pearlite-HARQ design plan, section Rates and
throughput) the block holds 108 LLRs a cycle up to a read latency of 169 cycles when each UE sends eight
consecutive code blocks, so that their page-list beat stays in the block's cache. A code block whose
page-list beat is not cached costs one more round trip, and with every block missing the cache the limit
is 80 cycles (run record "Read latency and the sustained rate"). A nonzero ``rresp`` or ``bresp`` is
counted in ``bus_errors`` and otherwise ignored: the data is used as received.

A prior beat reaches its slice in a fixed number of cycles, because the staging depth and the prior-read
credits are sized on that round trip. Cycle 1 is the rising edge at which the beat is taken at
``sbr_rdata`` (``sbr_rvalid`` and ``sbr_rready`` both high). Its 15 groups are written into the staging
SRAMs of the slice that the read was issued for in cycles 2 to 5, so the last of them is written at the
latest at the fifth rising edge counted that way. No write of a prior beat waits for a read, another beat
or another slice. Page-list beats are not staged.

Ingress packets
---------------

Every packet starts with a header beat (``ingress_first`` high). Only bits 127:0 of a header are read;
bits 511:128 are reserved and ignored. Bits 3:0 give the type.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - code block
     - header, then ``ceil(E/64)`` LLR beats
   * - 2
     - configuration write
     - 1
   * - 3
     - configuration read
     - 1
   * - 4
     - flush
     - 1

.. list-table:: Code-block header (type 1)
   :header-rows: 1

   * - Bits
     - Field
     - Legal values
   * - 3:0
     - type
     - 1
   * - 7:4
     - status (egress only)
     - 0 at ingress
   * - 15:8
     - ``ue``
     - 0 to 31
   * - 23:16
     - ``cb``, code-block index of the UE
     - 0 to 255
   * - 24
     - ``bg``, base graph (0 BG1, 1 BG2)
     - 0, 1
   * - 25
     - ``first``, first transmission: no prior soft values
     - 0, 1
   * - 27:26
     - ``rv``, redundancy version
     - 0 to 3
   * - 31:28
     - ``qm``, bits per symbol
     - 1, 2, 4, 6, 8
   * - 47:32
     - ``zc``, lifting size
     - 1 to 384
   * - 63:48
     - ``ncb``, circular buffer length
     - 256 to 25,344
   * - 79:64
     - ``k``, code block length with filler
     - see the rules below
   * - 95:80
     - ``f``, filler bits
     - see the rules below
   * - 127:96
     - ``e``, rate-matched length
     - 1 to 131,071, a multiple of ``qm``

A code-block header is legal when, besides the ranges above, ``2*zc + f <= k`` and
``k - 2*zc + 64 <= ncb``. The filler range of the buffer is ``[k - f - 2*zc, k - 2*zc)``.

.. list-table:: Configuration packets (types 2, 3 and 4)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type
   * - 15:8
     - ``ue`` (types 2 and 3, 0 to 31; a flush ignores these bits)
   * - 103:64
     - ``plist_base``, byte address of the UE's page list (type 2; bits 5:0 are taken as zero, and replies
       show them as zero)
   * - 127:112
     - ``plist_len``, number of page-list entries (type 2)

Bits that the table does not list are ignored.

A packet whose header is not legal (an unknown type, a field out of range, or a configuration write or read
whose ``ue`` is over 31) is dropped whole, up to its ``ingress_last``, and counted in ``header_errors``. The
block never drops or reorders a legal packet. A code-block packet whose ``ingress_last`` comes early is
completed with zero LLRs. One that runs past ``ceil(E/64)`` LLR beats has the extra beats dropped up to its
``ingress_last``. Either case sets the length-error flag of its egress header and counts in
``length_errors``. A configuration packet longer than one beat has its extra beats dropped and counted the
same way.

After reset the block discards beats until one arrives with ``ingress_first`` high, so only the rest of a
packet cut by reset is lost. Each discarded packet tail counts once in ``header_errors``.

Rate recovery
-------------

For a code block with header fields as above, let ``F = f``, ``fs = k - f - 2*zc`` (the first filler
position), and ``Nd = ncb - F`` (the positions that carry data). Let ``q = 0`` for rv 0, and for rv 1, 2
and 3 let ``q = floor(c * ncb / (n * zc))`` with ``(c, n)`` = (17, 66), (33, 66), (56, 66) for BG1 and
(13, 50), (25, 50), (43, 50) for BG2. Then ``k0 = q * zc``. If ``k0`` falls inside the filler range, the
walk starts at the first position after it.

The walk visits ``k0``, ``k0+1``, ... modulo ``ncb`` and skips the filler range. Its ``j``-th visited
position (``j`` from 0) receives ``e = j``, so every ``Nd`` steps it passes every data position once.
The LLRs are de-interleaved with ``R = E/qm`` columns: LLR ``f`` belongs to row ``i = f mod qm`` and column
``c = f div qm``, and carries ``e = i*R + c``.

The soft value ``a[k]`` of a position starts at 0 for every block. Every LLR ``x`` that reaches it is added
as ``a[k] = sat(a[k] + x)``, so an input of -128 is stored as -127. Where a position receives several
LLRs (``E > Nd``), they are added in this order: by beat, and inside a beat by row ``i``, and inside a row
by column. Inside one beat and one row a position is reached at most once, because ``ncb >= 256``.
Saturation after each addition makes the order matter, and this order is the one defined here; it does not
depend on stalls or memory conflicts.

Combining and the soft-buffer format
------------------------------------

For each position ``k`` of ``0`` to ``ncb-1`` the block computes the combined LLR::

    y[k] = 127                    if k is in the filler range
    y[k] = sat(a[k] + p[k])       otherwise

where ``p[k]`` is the prior soft value (0 when the header's ``first`` is 1 or when the block has a page
error). ``y[k]`` is sent on egress, and the group value ``x[k]`` that is written back is ``y[k]``, except 0
at filler positions and at positions ``ncb`` and above of the last group.

A group ``g`` holds eight 4-bit two's complement mantissas ``m[0..7]`` for positions ``8g`` to ``8g+7``
and a 2-bit shift ``s``. It stands for the values ``m[i] * 2^(s+1)``. The writer chooses the smallest
``s`` in 0 to 3 with ``max |x| <= T[s]``, where ``T = (14, 29, 59, 119)``, and ``s = 3`` if none fits.
Each mantissa is rounded half away from zero and clamped::

    m = sign(x) * min(7, floor((|x| + 2^s) / 2^(s+1)))

so the writer never produces -8. A read mantissa of -8 still expands to ``-8 * 2^(s+1)``, and the sum
saturates as usual.

In a 512-bit DRAM beat, group ``j`` (0 to 14) occupies bits ``34j+33 : 34j``: ``m[i]`` in bits
``34j+4i+3 : 34j+4i`` and ``s`` in bits ``34j+33 : 34j+32``. Bits 511:510 are written as zero. A code block
has ``G = ceil(ncb/8)`` groups in ``B = ceil(G/15)`` beats; beat ``b`` holds groups ``15b`` to ``15b+14``,
and the unused groups of the last beat are written as zero.

Pages and the page list
-----------------------

Each UE has a context: ``plist_base`` and ``plist_len``, set by a configuration write. Its page list is an
array of 64-bit entries in DRAM at ``plist_base``; entry ``c`` holds the byte address of code block ``c``'s
page in its bits 39:14 (the other bits are ignored). A page is 16 KiB, enough for the largest code block
(212 beats). Beat ``b`` of code block ``c`` lives at ``entry[c][39:14] * 16384 + 64*b``. The page-list
entries of code blocks ``8n`` to ``8n+7`` share one DRAM beat at ``plist_base + 64n``.

A code block whose ``cb`` is not below ``plist_len`` (including a UE that was never configured, whose
``plist_len`` is 0 after reset) has a page error: it is combined with zero prior, sent with the page-error
flag, not written back, and counted in ``page_errors``. The block reads page lists and pages only as
described here: no page-list read for a page error, no prior reads for a first transmission.

Ordering of soft-buffer accesses
--------------------------------

The block keeps an in-flight entry for each code block from the moment it takes the header until the last
B response of its write-back, or until its last LLR leaves when it is not written back. Entries are kept
for at most 16 code blocks; a seventeenth waits.

- A code block whose ``(ue, cb)`` matches an in-flight entry waits, with every packet behind it, until that
  entry clears. This holds for first transmissions too, so a newer transmission's prefetch never reads
  pages that an older one has yet to write, and an older write-back never overwrites a newer one.
- A configuration write for a UE waits, with every packet behind it, until no in-flight entry has that UE.
  The block then drops any page-list data of that UE that it holds and applies the write. Code blocks that
  came before the write use the old page list; those after it use the new one.
- A flush waits until every code block that came before it has cleared its in-flight entry (its last B
  response has returned), then replies. Packets behind the flush wait too.
- Within one code block, prior beats are read in beat order and written back in beat order.
- The slices share the write channels beat by beat. When several slices have a write-back beat waiting,
  the slice whose last beat was issued longest ago goes first. Slices that have issued no beat since reset
  rank ahead of the others and among themselves by number, so after reset slice 0 goes first and slice 7
  last. For example, when slice 0 has written since reset and beats of all eight slices wait, slices 1 to
  7 are granted in that order and then slice 0. A beat is issued when it is granted. Up to three granted
  beats wait between the grant and the AW and W pins, so beats granted while fewer slices were waiting may
  leave first.

Egress packets
--------------

Stream ``s`` carries the code blocks of slices ``2s`` and ``2s+1``; replies go on stream 0. A code block
leaves as a header beat (``egress_type`` 0) followed by ``ceil(ncb/32)`` LLR beats (type 1);
``egress_last`` is high on the last LLR beat. LLR beat ``b`` carries ``y[32b]`` to ``y[32b+31]``, position
``32b+i`` in bits ``8i+7 : 8i``; positions at ``ncb`` and above are zero. ``egress_id`` gives the slice
that combined the block on every beat of it. The beats of the two slices that share a stream, and replies
on stream 0, may interleave beat by beat, so a decoder sorts beats by ``egress_id`` and ``egress_type``.
The beats of one code block are in order.

The header beat repeats bits 127:0 of the ingress header, with these status bits set, and bits 255:128
zero:

.. list-table:: Egress header status bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 4
     - prior combined (``first`` was 0 and there was no page error)
   * - 5
     - page error
   * - 6
     - length error
   * - 7
     - 0

Code blocks leave each stream in the order in which the block took them, per slice. Across slices the order
of completion is free.

Replies
-------

Each configuration packet is answered by one reply beat on stream 0 (``egress_type`` 2, ``egress_id`` 0,
``egress_last`` 1). Replies leave in the order of their packets.

.. list-table:: Reply beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type of the packet answered (2, 3 or 4)
   * - 15:8
     - ``ue`` (0 for a flush)
   * - 103:64
     - the UE's ``plist_base`` after the packet (0 for a flush)
   * - 127:112
     - the UE's ``plist_len`` after the packet (0 for a flush)
   * - 159:128
     - ``blocks_done``: code blocks whose last egress beat has left
   * - 175:160
     - ``header_errors``
   * - 191:176
     - ``length_errors``
   * - 207:192
     - ``page_errors``
   * - 223:208
     - ``bus_errors``

Other bits are zero. The counters are cleared by reset and stop at their largest value.

A reply's counters are read at the rising edge at which the block applies its packet, after any wait of
the ordering rules or for the reply before it, and the reply shows them as they stood just before that
edge. Each counter counts its event within the bounds below, so a reply includes the events counted at
earlier edges.

.. list-table:: Counting of reply counters
   :header-rows: 1

   * - Counter
     - Event
     - Counted
   * - ``blocks_done``
     - transfer of a code block's last LLR beat on egress
     - at the fourth rising edge after it, and no later than the eleventh when blocks end on several streams
       within a few cycles, since they are counted one a cycle
   * - ``header_errors``
     - an illegal header or a cut packet tail
     - before any later packet is applied
   * - ``length_errors``
     - a configuration packet longer than one beat
     - at the earliest edge at which the packet itself can be applied, so its own reply leaves it out unless
       the packet waited, and before any later packet is applied
   * -
     - a code block whose ``ingress_last`` comes early or late
     - before the block's egress header beat, which carries the flag, is transferred
   * - ``page_errors``
     - a code block with a page error
     - before any later packet is applied
   * - ``bus_errors``
     - transfer of an R or B beat with a nonzero response
     - at the third rising edge after it

Reset
-----

``rst_n`` is asserted asynchronously by the chip, but the block samples it through a two-flop synchronizer,
so both its assertion and its release act on clock edges. ``clk`` must run while ``rst_n`` is low, and
``rst_n`` must stay low for at least 8 cycles of ``clk``. The sequence is, counting rising edges after the
edge that first samples ``rst_n`` low:

1. Within 3 edges of ``rst_n`` falling, ``ingress_ready``, ``sbr_arvalid``, ``sbr_rready``,
   ``sbw_awvalid``, ``sbw_wvalid``, ``sbw_bready`` and all ``egress_valid`` fall, on a clock edge. They fall
   before any register behind them is reset. Until they fall, they follow normal operation and may rise.
2. All other registers are reset while ``rst_n`` is low. Every output is then at its reset value: valids
   and readys low, payloads zero, and the AXI attributes at their constant values.
3. No valid or ready output rises before the 19th rising edge after ``rst_n`` rises, counting the edge
   that first samples it high as the first (2 edges in the synchronizer, 16 in the port gate, 1 in the
   output register). By then every register of the block has left reset. The memory bridge's side of both
   AXI links must be reset with ``rst_n``, since the block forgets every outstanding transaction.
4. ``ingress_ready`` rises at that edge, and a beat offered in the first cycle that it is high is taken.
   Code blocks wait inside the block until the slices have cleared their buffers, at most 300 cycles after
   ``rst_n`` rises, so ``ingress_ready`` may fall again after a few beats.

A reset drops every code block in progress and every configuration packet not yet answered. The contexts
return to ``plist_base = 0`` and ``plist_len = 0``. There is one clock domain in functional mode, so no
reset of part of the block exists.

Scan
----

In scan shift ``scan_en`` is 1, ``rst_n`` is held at 1, and ``clk`` carries the 200 MHz tester clock. Each
``scan_in[c]`` feeds chain ``c`` and each ``scan_out[c]`` ends it. A chain passes through the flip-flops'
inverting outputs, so a pattern shifted in comes out inverted when the chain holds an odd number of
flip-flops; the chain lengths are listed in the hand-off notes. In functional mode ``scan_en`` must be 0,
and ``scan_out`` carries no function.

Slice ports
-----------

``harq_slice`` is the hardened partition. All its outputs are driven from registers. Its inputs are captured
in registers before any logic, with three exceptions: ``pf_data`` and ``pf_valid`` reach the staging SRAMs
through one multiplexer, and ``eg_ready`` and ``wb_ready`` drive the load enables of their port registers, since
a registered ready would decide a transfer one cycle late and halve the rate. ``rst_n`` here is synchronous,
from the top's reset pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cb_valid``, ``cb_ready``
     - in, out
     - 1, 1
     - code-block beat handshake; ``cb_valid`` is this slice's own
   * - ``cb_data``
     - in
     - 512
     - a header beat (with status bits 5:4 set by the top) or 64 LLRs; shared by all slices
   * - ``cb_header``, ``cb_last``
     - in
     - 1, 1
     - the beat is the header; the beat is the packet's last
   * - ``pf_valid``
     - in
     - 1
     - a prior beat for this slice; no ready
   * - ``pf_data``
     - in
     - 510
     - 15 groups in the DRAM beat format; shared by all slices
   * - ``pf_credit``
     - out
     - 1
     - one staging slot freed (a pulse per slot)
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - write-back handshake
   * - ``wb_data``
     - out
     - 68
     - two groups: group ``2t`` in bits 33:0, group ``2t+1`` in bits 67:34
   * - ``wb_last``, ``wb_one``
     - out
     - 1, 1
     - last transfer of the block; only bits 33:0 are valid in it
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1, 1
     - egress handshake
   * - ``eg_data``
     - out
     - 128
     - header word (bits 127:0 of the egress header beat) or 16 LLRs ``y[16w]`` to ``y[16w+15]``
   * - ``eg_first``, ``eg_last``
     - out
     - 1, 1
     - the word is the header; the word is the last of the block
   * - ``st_idle``
     - out
     - 1
     - no code block in the slice; it will take a header
   * - ``st_combining``
     - out
     - 1
     - the combine phase is running
   * - ``st_block_done``
     - out
     - 1
     - a pulse when the combine phase of a block ends
   * - ``st_phase``
     - out
     - 3
     - 0 idle, 1 buffer clear, 2 de-rate matching, 3 drain, 4 combining
   * - ``st_error``
     - out
     - 4
     - pulses: bit 0 length error, bit 1 a prior beat came within 4 cycles of the last, bit 2 a prior beat
       came with no free slot, bit 3 a write-back or egress word was lost (never expected)

A slice takes one code block at a time. It takes the header only when ``st_idle`` is high, then the LLR
beats at up to one a cycle. The top sets header bit 4 when prior beats will follow and bit 5 on a page error.
The slice counts ``ceil(E/64)`` LLR beats and handles a short or long packet as the ingress rules say. It
clears its LLR buffer after reset and as it combines, so ``a[k]`` starts at 0 for each block.

Prior beats. The staging ring holds 64 slots of 15 groups. After reset the top holds 64 credits for each
slice, spends one on each prior read for that slice, and gets one back with each ``pf_credit`` pulse. The
prior beats of one code block arrive in beat order, after those of the slice's earlier code blocks, and
only for blocks whose header bit 4 is set. Two beats for one slice are at least 4 cycles apart, and at
least 8 cycles apart while ``st_combining`` is high. A beat is written to the staging SRAMs within four
cycles of its arrival, and never waits.

Write-back. The slice sends the ``G`` groups of each code block in order, two a transfer, whatever the
header's page-error bit says; the top discards them for a block with a page error.

Egress. For each code block the slice sends the header word, then ``ceil(ncb/16)`` LLR words in order,
``eg_last`` on the last.
