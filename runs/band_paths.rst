Band paths in the RTL
=====================

After the link repeaters, the top's global route of 09:32 still missed on
three paths that carry about 500 ps of logic inside the band (run record
"Repeaters on the top's long links"): the parser's output valid
(``u_ingress_parser.u_output.out_valid``), the third register of the
engine's read tag FIFO (``u_softbuf_engine.u_forward.third_tag``), and the
column links' ready loop (``g_column[].u_cb_link.in_ready``), which
returns to the parser through the dispatcher. No wire or repeater can
mend logic of that depth, so each was cut in the RTL, with the same cycles
at every port of the top.

We read each path on the synthesized top with synthesis's own timer on the
written netlist (the level's libraries and constraints, wires estimated from
fan-out, ideal clocks), before on main's RTL (synthesis of 07:19, RTL of
b4cef03) and after on the RTL of 9dd8d63 (synthesis of 17:14). Levels
count the cells on the path.

Causes
------

- Parser and link loop. ``pk_ready`` was decided late: the kind of the head
  beat (``pk_kind``) was decoded in the dispatcher's decide state, and a link's
  ``in_ready`` came from the far column. Both then ran into the enables of the
  518 payload registers of the parser's output buffer, a net that synthesis
  built as a 327-load inverter and a 200-load buffer:

  .. code-block:: text

     201.29  407.51 ^  327  279.03  _115948_/A -> Y (INVx8_ASAP7_75t_L)
     124.41  531.92 ^  200  172.33  _115949_/A -> Y (BUFx24_ASAP7_75t_L)
      49.32  581.24 ^    1    0.99  _122316_/B1 -> Y (AO32x1_ASAP7_75t_L)
             581.24   arrival at u_ingress_parser.u_output.out_data[228] (from g_column[2].u_cb_link.in_ready)

- Third tag. The read push of the prefetch scheduler (``tag_push``, ready
  about 310 ps after its registers) went on through the write enables of the
  256-entry tag array (9 more levels to ``tags[382]``) and into the third
  register's multiplexers (8 more levels, one net of 64 loads). The pop that
  picks between two array entries came from a nine-bit comparison of the
  page-list count, and synthesis merged it into the array's read decoder.

Fixes
-----

- ``ingress_parser``: the output buffer's payload registers are clock gated
  (skid entry when empty, output entry when ``pk_ready`` or empty), so
  ``pk_ready`` reaches one gate.
- ``cb_dispatcher``: whether the head is a code block, and whether a
  configuration packet may go, are registered at the lookup, as the table
  results already were. ``pk_ready`` is then an OR of registers and the
  links' ``in_ready``.
- ``softbuf_forward``: the tag array is written one cycle after the push,
  from registers. The third tag is chosen after the edge from two array
  entries read a cycle ahead (read pointer plus 2 and plus 3) by the
  registered pop, or from the write register when the last push landed
  third or fourth, which the count at the push tells. The page-list flag
  that gates the pop is a register.
- ``cb_link`` is unchanged: the loop's logic was on the parser's side.

Results
-------

============================================ ========================== ==========================
Path (synthesized top)                       Before (07:19)             After (17:14)
============================================ ========================== ==========================
link ``in_ready`` to its farthest end        8 levels, 581 ps, +117.4   9 levels, 324 ps, +373.3
                                             (parser payload)           (dispatcher state)
parser and dispatcher to the parser's valid  8 levels, 718 ps, -15.7    5 levels, 546 ps, +156.4
parser and dispatcher to the parser payload  8 levels, 725 ps, -26.3    4 levels, 497 ps, +203.5
prefetch push to the forward's tag registers 16 levels, 706 ps, +5.0    11 levels, 542 ps, +169.0
prefetch push to the tag array               16 levels, 694 ps, +6.4    from registers: 4 levels,
                                                                        655 ps, +54.5
tag array read to the third tag              11 levels, 583 ps, +127.5  11 levels, 795 ps, -88.0
header checks to the parser's valid          17 levels, 692 ps, +9.8    16 levels, 681 ps, +21.1
============================================ ========================== ==========================

The top bench gives 9,245 cycles and 109.1 LLRs a cycle in the workload
before and after, and all 12 runs pass; the four-state check passes and the
synthesized top is proved equal to the RTL after each step. With the bench's
cycle check and write-back order case merged (bfcff33), the top mutants
catch 26 of 30 and 17 of 20 in control logic (mutants run of 17:18, 2,156 s
at 2 jobs), the four survivors already listed, and coverage stays at 99.7%
of lines and 98.9% of branches.

What is still long
------------------

- The tag array read keeps its 11 levels, from the read pointer through a
  256-to-1 multiplexer to the two entry registers. Its delay here is that of
  two select nets of 196 and 62 loads, which synthesis leaves to layout to
  buffer (FLOW-045 in its log); before, the same read measured 583 ps.
- The parser's header checks (the filler and span sums, the ranges, e mod
  Qm) still decide ``pk_valid`` in the cycle that the header is taken, 16
  levels. Cutting them needs one more cycle from ingress to the slices, which
  changes when ``ingress_ready`` falls; we left it.
- The layout has not been run on this RTL, so the wires of the link loop
  (up to 500 um each way) and of the read data from the pins to the column
  copies are not timed here.

Synthesis of the whole top swings between runs on paths that these changes
do not touch, mainly the egress packer's queues and ports and the write-data
pin buffer (``u_io_regs.u_write_data``): over this afternoon's eight
syntheses of the band changes, WNS ran from -50.6 to -303.5 ps. The last,
on the RTL of 9dd8d63, gives 76,495 cells, 26,905 registers and WNS -303.5
ps, against 78,036 cells, 27,196 registers and -223.2 ps at 07:19, so the
table compares paths and not the whole design.
