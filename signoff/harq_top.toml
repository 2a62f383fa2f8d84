include = "signoff/harq_top.limits.toml"
design = "designs/harq_top.json"

[vars]
build = "build/flow-harq_top"
slice = "build/flow-harq_slice"

[files]
synth = "$build/synth/harq_top.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top.sdc"]

# HARDENED SLICE AND ITS MEMORIES
[[macro]]
name = "harq_slice"
lef = "$slice/abstract/harq_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/abstract/harq_slice_ss.lib", typical = "$slice/abstract/harq_slice_tt.lib", fast = "$slice/abstract/harq_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip's reset pin, asserted at any time and released through the two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches 32 chains, each through one slice chain, after placement"
