# ECO REVISION
# The memory bridge moves farther away and the decoders to the west, which leaves the soft-buffer channels and
# the egress outputs less of each cycle.
set SOFTBUF_BUDGET 385
set EGRESS_OUTPUT_BUDGET 335
source [file join [file dirname [info script]] harq_top.sdc]
