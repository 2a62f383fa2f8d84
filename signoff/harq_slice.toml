include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

[vars]
build = "build/flow-harq_slice"

[files]
synth = "$build/synth/harq_slice.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_slice.sdc"]

# PORT BUDGETS
# The top keeps 450 ps of each link to the band and the slice the rest. In shift the top keeps 2000 ps.
# pf_valid and pf_data reach the staging SRAMs through one multiplexer, so the top guarantees them 50 ps
# of minimum delay from its band registers (constraints, "PORT BUDGETS"); every other input keeps 0.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.050, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.050, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "wb_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "eg_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "cb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "wb_ready"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "eg_ready"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MEMORIES
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches four chains after placement"
