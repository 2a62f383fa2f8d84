Synthesis of both levels
========================

Both levels are synthesized at full size from the RTL's own file lists, at
the SS corner (0.63 V, 100 C) with LVT and SLVT cells, and the slice's SS view
from its placed run stands in for the eight slices at the top. The settings
are those of ``tools/tools.mk``: high effort, SLVT priced 30% above LVT, and
paths built 5% longer than the constraints.

Cell counts
-----------

Counts are of the netlists as written, taps excluded. Buffers are counted
apart; inverters are counted with the logic, and most of them stand behind
the QN output of a flop, since every register keeps its own polarity and the
kit's flops have only QN.

The run of 09:51 in the table of runs:

====================== ============ ========== ================ ======================
Netlist                harq_slice   harq_top   8 slices + top   Plan
====================== ============ ========== ================ ======================
Cells                  47,932       64,723     448,179
Buffers                415          351        3,671
Cells, buffers apart   47,517       64,372     444,508          about 320,000 placed
Flops                  9,395        21,731     96,891
Inverters              10,871       17,248     104,216
Other logic            27,246       25,343     243,311
Clock gates            3            48         72
SRAMs                  13           0          104              104
====================== ============ ========== ================ ======================

After placement, with the scan swap, the taps apart and the repair's
buffers in, the slice has 52,929 cells (1,500 buffers) and the top 107,007
(42,616 buffers); the block has 530,439.

SLVT share
----------

With the tool's default price of SLVT cells, a stand-in netlist of the slice
(41,000 cells, made to bring the flow up before the RTL existed) came out with
38% SLVT, over the chip's limit of 32%. At a price of 0.3 it came out with 3%,
and at 1.0 with 1%; all three met the clock by the tool's estimate. We keep 0.3: the
placement's repair then raises the share where paths need it.

================== =============== ===============
Level              After synthesis After placement
================== =============== ===============
harq_slice         3.4%            14.6%
harq_top           1.1%            28.0%
8 slices + top     3.1%            17.3%
================== =============== ===============

Sizes against the plan
----------------------

The plan estimates 36,000 cells a slice and 35,000 at the top, about 320,000
in all as placed. The netlists are larger. Flops are a fifth of the slice's cells and a third
of the top's, and nearly every flop has an inverter behind its QN output; the
register policy also keeps constant and equal registers. The slice fills its
outline to 73% after placement (cells, taps and SRAMs over the core), above
the planned start of 62%.
