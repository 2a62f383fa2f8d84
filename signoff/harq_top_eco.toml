include = "signoff/harq_top.limits.toml"
name = "harq_top_eco"
design = "designs/harq_top.json"

[vars]
build = "build/flow-harq_top_eco"
base = "build/flow-harq_top"
slice = "build/flow-harq_slice"

# The revision changes no logic, so its netlist is compared with the base's synthesis.
[files]
synth = "$base/synth/harq_top.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top_eco.sdc"]

# FROZEN BASE
# The revision starts from the base's final layout. Its logic, clock tree, outline and pins stay, but for the
# egress pins, which move to the west end of the north edge in their bit order.
[frozen]
start = "$base/final.def"
keep = ["logic", "clock_tree", "pins", "outline"]
except = ["egress_*"]
reason = "the revision moves the egress bus to the west end of the north edge, ahead of ingress, with its bit order kept"

# REVISION LIMITS
# At most 12% of the base's 159,482 instances (fillers aside) added or moved at the top.
[[goal]]
figure = "top_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 19137

# HARDENED SLICE AND ITS MEMORIES
[[macro]]
name = "harq_slice"
lef = "$slice/abstract/harq_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/abstract_final/harq_slice_ss.lib", typical = "$slice/abstract_final/harq_slice_tt.lib", fast = "$slice/abstract_final/harq_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# POWER
# The static drop is taken from modelled flip-chip bumps on M9 (Pearlite-HARQ design plan, section Power).
[power]
# BEGIN BUMPS: written by flow/bumps.py from the mesh settings; make bumps rewrites it
# 10 rows of 20 bumps at 43.2 um, 100 VDD and 100 VSS, 16 um pads with 4 feed points on the strap
sources.VDD = [
  ["M9", 13.680, 6.380], ["M9", 13.680, 10.380], ["M9", 13.680, 14.380], ["M9", 13.680, 18.380],
  ["M9", 100.080, 6.380], ["M9", 100.080, 10.380], ["M9", 100.080, 14.380], ["M9", 100.080, 18.380],
  ["M9", 186.480, 6.380], ["M9", 186.480, 10.380], ["M9", 186.480, 14.380], ["M9", 186.480, 18.380],
  ["M9", 272.880, 6.380], ["M9", 272.880, 10.380], ["M9", 272.880, 14.380], ["M9", 272.880, 18.380],
  ["M9", 359.280, 6.380], ["M9", 359.280, 10.380], ["M9", 359.280, 14.380], ["M9", 359.280, 18.380],
  ["M9", 445.680, 6.380], ["M9", 445.680, 10.380], ["M9", 445.680, 14.380], ["M9", 445.680, 18.380],
  ["M9", 532.080, 6.380], ["M9", 532.080, 10.380], ["M9", 532.080, 14.380], ["M9", 532.080, 18.380],
  ["M9", 618.480, 6.380], ["M9", 618.480, 10.380], ["M9", 618.480, 14.380], ["M9", 618.480, 18.380],
  ["M9", 704.880, 6.380], ["M9", 704.880, 10.380], ["M9", 704.880, 14.380], ["M9", 704.880, 18.380],
  ["M9", 791.280, 6.380], ["M9", 791.280, 10.380], ["M9", 791.280, 14.380], ["M9", 791.280, 18.380],
  ["M9", 56.880, 49.580], ["M9", 56.880, 53.580], ["M9", 56.880, 57.580], ["M9", 56.880, 61.580],
  ["M9", 143.280, 49.580], ["M9", 143.280, 53.580], ["M9", 143.280, 57.580], ["M9", 143.280, 61.580],
  ["M9", 229.680, 49.580], ["M9", 229.680, 53.580], ["M9", 229.680, 57.580], ["M9", 229.680, 61.580],
  ["M9", 316.080, 49.580], ["M9", 316.080, 53.580], ["M9", 316.080, 57.580], ["M9", 316.080, 61.580],
  ["M9", 402.480, 49.580], ["M9", 402.480, 53.580], ["M9", 402.480, 57.580], ["M9", 402.480, 61.580],
  ["M9", 488.880, 49.580], ["M9", 488.880, 53.580], ["M9", 488.880, 57.580], ["M9", 488.880, 61.580],
  ["M9", 575.280, 49.580], ["M9", 575.280, 53.580], ["M9", 575.280, 57.580], ["M9", 575.280, 61.580],
  ["M9", 661.680, 49.580], ["M9", 661.680, 53.580], ["M9", 661.680, 57.580], ["M9", 661.680, 61.580],
  ["M9", 748.080, 49.580], ["M9", 748.080, 53.580], ["M9", 748.080, 57.580], ["M9", 748.080, 61.580],
  ["M9", 834.480, 49.580], ["M9", 834.480, 53.580], ["M9", 834.480, 57.580], ["M9", 834.480, 61.580],
  ["M9", 13.680, 92.780], ["M9", 13.680, 96.780], ["M9", 13.680, 100.780], ["M9", 13.680, 104.780],
  ["M9", 100.080, 92.780], ["M9", 100.080, 96.780], ["M9", 100.080, 100.780], ["M9", 100.080, 104.780],
  ["M9", 186.480, 92.780], ["M9", 186.480, 96.780], ["M9", 186.480, 100.780], ["M9", 186.480, 104.780],
  ["M9", 272.880, 92.780], ["M9", 272.880, 96.780], ["M9", 272.880, 100.780], ["M9", 272.880, 104.780],
  ["M9", 359.280, 92.780], ["M9", 359.280, 96.780], ["M9", 359.280, 100.780], ["M9", 359.280, 104.780],
  ["M9", 445.680, 92.780], ["M9", 445.680, 96.780], ["M9", 445.680, 100.780], ["M9", 445.680, 104.780],
  ["M9", 532.080, 92.780], ["M9", 532.080, 96.780], ["M9", 532.080, 100.780], ["M9", 532.080, 104.780],
  ["M9", 618.480, 92.780], ["M9", 618.480, 96.780], ["M9", 618.480, 100.780], ["M9", 618.480, 104.780],
  ["M9", 704.880, 92.780], ["M9", 704.880, 96.780], ["M9", 704.880, 100.780], ["M9", 704.880, 104.780],
  ["M9", 791.280, 92.780], ["M9", 791.280, 96.780], ["M9", 791.280, 100.780], ["M9", 791.280, 104.780],
  ["M9", 56.880, 135.980], ["M9", 56.880, 139.980], ["M9", 56.880, 143.980], ["M9", 56.880, 147.980],
  ["M9", 143.280, 135.980], ["M9", 143.280, 139.980], ["M9", 143.280, 143.980], ["M9", 143.280, 147.980],
  ["M9", 229.680, 135.980], ["M9", 229.680, 139.980], ["M9", 229.680, 143.980], ["M9", 229.680, 147.980],
  ["M9", 316.080, 135.980], ["M9", 316.080, 139.980], ["M9", 316.080, 143.980], ["M9", 316.080, 147.980],
  ["M9", 402.480, 135.980], ["M9", 402.480, 139.980], ["M9", 402.480, 143.980], ["M9", 402.480, 147.980],
  ["M9", 488.880, 135.980], ["M9", 488.880, 139.980], ["M9", 488.880, 143.980], ["M9", 488.880, 147.980],
  ["M9", 575.280, 135.980], ["M9", 575.280, 139.980], ["M9", 575.280, 143.980], ["M9", 575.280, 147.980],
  ["M9", 661.680, 135.980], ["M9", 661.680, 139.980], ["M9", 661.680, 143.980], ["M9", 661.680, 147.980],
  ["M9", 748.080, 135.980], ["M9", 748.080, 139.980], ["M9", 748.080, 143.980], ["M9", 748.080, 147.980],
  ["M9", 834.480, 135.980], ["M9", 834.480, 139.980], ["M9", 834.480, 143.980], ["M9", 834.480, 147.980],
  ["M9", 13.680, 179.180], ["M9", 13.680, 183.180], ["M9", 13.680, 187.180], ["M9", 13.680, 191.180],
  ["M9", 100.080, 179.180], ["M9", 100.080, 183.180], ["M9", 100.080, 187.180], ["M9", 100.080, 191.180],
  ["M9", 186.480, 179.180], ["M9", 186.480, 183.180], ["M9", 186.480, 187.180], ["M9", 186.480, 191.180],
  ["M9", 272.880, 179.180], ["M9", 272.880, 183.180], ["M9", 272.880, 187.180], ["M9", 272.880, 191.180],
  ["M9", 359.280, 179.180], ["M9", 359.280, 183.180], ["M9", 359.280, 187.180], ["M9", 359.280, 191.180],
  ["M9", 445.680, 179.180], ["M9", 445.680, 183.180], ["M9", 445.680, 187.180], ["M9", 445.680, 191.180],
  ["M9", 532.080, 179.180], ["M9", 532.080, 183.180], ["M9", 532.080, 187.180], ["M9", 532.080, 191.180],
  ["M9", 618.480, 179.180], ["M9", 618.480, 183.180], ["M9", 618.480, 187.180], ["M9", 618.480, 191.180],
  ["M9", 704.880, 179.180], ["M9", 704.880, 183.180], ["M9", 704.880, 187.180], ["M9", 704.880, 191.180],
  ["M9", 791.280, 179.180], ["M9", 791.280, 183.180], ["M9", 791.280, 187.180], ["M9", 791.280, 191.180],
  ["M9", 56.880, 222.380], ["M9", 56.880, 226.380], ["M9", 56.880, 230.380], ["M9", 56.880, 234.380],
  ["M9", 143.280, 222.380], ["M9", 143.280, 226.380], ["M9", 143.280, 230.380], ["M9", 143.280, 234.380],
  ["M9", 229.680, 222.380], ["M9", 229.680, 226.380], ["M9", 229.680, 230.380], ["M9", 229.680, 234.380],
  ["M9", 316.080, 222.380], ["M9", 316.080, 226.380], ["M9", 316.080, 230.380], ["M9", 316.080, 234.380],
  ["M9", 402.480, 222.380], ["M9", 402.480, 226.380], ["M9", 402.480, 230.380], ["M9", 402.480, 234.380],
  ["M9", 488.880, 222.380], ["M9", 488.880, 226.380], ["M9", 488.880, 230.380], ["M9", 488.880, 234.380],
  ["M9", 575.280, 222.380], ["M9", 575.280, 226.380], ["M9", 575.280, 230.380], ["M9", 575.280, 234.380],
  ["M9", 661.680, 222.380], ["M9", 661.680, 226.380], ["M9", 661.680, 230.380], ["M9", 661.680, 234.380],
  ["M9", 748.080, 222.380], ["M9", 748.080, 226.380], ["M9", 748.080, 230.380], ["M9", 748.080, 234.380],
  ["M9", 834.480, 222.380], ["M9", 834.480, 226.380], ["M9", 834.480, 230.380], ["M9", 834.480, 234.380],
  ["M9", 13.680, 265.580], ["M9", 13.680, 269.580], ["M9", 13.680, 273.580], ["M9", 13.680, 277.580],
  ["M9", 100.080, 265.580], ["M9", 100.080, 269.580], ["M9", 100.080, 273.580], ["M9", 100.080, 277.580],
  ["M9", 186.480, 265.580], ["M9", 186.480, 269.580], ["M9", 186.480, 273.580], ["M9", 186.480, 277.580],
  ["M9", 272.880, 265.580], ["M9", 272.880, 269.580], ["M9", 272.880, 273.580], ["M9", 272.880, 277.580],
  ["M9", 359.280, 265.580], ["M9", 359.280, 269.580], ["M9", 359.280, 273.580], ["M9", 359.280, 277.580],
  ["M9", 445.680, 265.580], ["M9", 445.680, 269.580], ["M9", 445.680, 273.580], ["M9", 445.680, 277.580],
  ["M9", 532.080, 265.580], ["M9", 532.080, 269.580], ["M9", 532.080, 273.580], ["M9", 532.080, 277.580],
  ["M9", 618.480, 265.580], ["M9", 618.480, 269.580], ["M9", 618.480, 273.580], ["M9", 618.480, 277.580],
  ["M9", 704.880, 265.580], ["M9", 704.880, 269.580], ["M9", 704.880, 273.580], ["M9", 704.880, 277.580],
  ["M9", 791.280, 265.580], ["M9", 791.280, 269.580], ["M9", 791.280, 273.580], ["M9", 791.280, 277.580],
  ["M9", 56.880, 308.780], ["M9", 56.880, 312.780], ["M9", 56.880, 316.780], ["M9", 56.880, 320.780],
  ["M9", 143.280, 308.780], ["M9", 143.280, 312.780], ["M9", 143.280, 316.780], ["M9", 143.280, 320.780],
  ["M9", 229.680, 308.780], ["M9", 229.680, 312.780], ["M9", 229.680, 316.780], ["M9", 229.680, 320.780],
  ["M9", 316.080, 308.780], ["M9", 316.080, 312.780], ["M9", 316.080, 316.780], ["M9", 316.080, 320.780],
  ["M9", 402.480, 308.780], ["M9", 402.480, 312.780], ["M9", 402.480, 316.780], ["M9", 402.480, 320.780],
  ["M9", 488.880, 308.780], ["M9", 488.880, 312.780], ["M9", 488.880, 316.780], ["M9", 488.880, 320.780],
  ["M9", 575.280, 308.780], ["M9", 575.280, 312.780], ["M9", 575.280, 316.780], ["M9", 575.280, 320.780],
  ["M9", 661.680, 308.780], ["M9", 661.680, 312.780], ["M9", 661.680, 316.780], ["M9", 661.680, 320.780],
  ["M9", 748.080, 308.780], ["M9", 748.080, 312.780], ["M9", 748.080, 316.780], ["M9", 748.080, 320.780],
  ["M9", 834.480, 308.780], ["M9", 834.480, 312.780], ["M9", 834.480, 316.780], ["M9", 834.480, 320.780],
  ["M9", 13.680, 351.980], ["M9", 13.680, 355.980], ["M9", 13.680, 359.980], ["M9", 13.680, 363.980],
  ["M9", 100.080, 351.980], ["M9", 100.080, 355.980], ["M9", 100.080, 359.980], ["M9", 100.080, 363.980],
  ["M9", 186.480, 351.980], ["M9", 186.480, 355.980], ["M9", 186.480, 359.980], ["M9", 186.480, 363.980],
  ["M9", 272.880, 351.980], ["M9", 272.880, 355.980], ["M9", 272.880, 359.980], ["M9", 272.880, 363.980],
  ["M9", 359.280, 351.980], ["M9", 359.280, 355.980], ["M9", 359.280, 359.980], ["M9", 359.280, 363.980],
  ["M9", 445.680, 351.980], ["M9", 445.680, 355.980], ["M9", 445.680, 359.980], ["M9", 445.680, 363.980],
  ["M9", 532.080, 351.980], ["M9", 532.080, 355.980], ["M9", 532.080, 359.980], ["M9", 532.080, 363.980],
  ["M9", 618.480, 351.980], ["M9", 618.480, 355.980], ["M9", 618.480, 359.980], ["M9", 618.480, 363.980],
  ["M9", 704.880, 351.980], ["M9", 704.880, 355.980], ["M9", 704.880, 359.980], ["M9", 704.880, 363.980],
  ["M9", 791.280, 351.980], ["M9", 791.280, 355.980], ["M9", 791.280, 359.980], ["M9", 791.280, 363.980],
  ["M9", 56.880, 395.180], ["M9", 56.880, 399.180], ["M9", 56.880, 403.180], ["M9", 56.880, 407.180],
  ["M9", 143.280, 395.180], ["M9", 143.280, 399.180], ["M9", 143.280, 403.180], ["M9", 143.280, 407.180],
  ["M9", 229.680, 395.180], ["M9", 229.680, 399.180], ["M9", 229.680, 403.180], ["M9", 229.680, 407.180],
  ["M9", 316.080, 395.180], ["M9", 316.080, 399.180], ["M9", 316.080, 403.180], ["M9", 316.080, 407.180],
  ["M9", 402.480, 395.180], ["M9", 402.480, 399.180], ["M9", 402.480, 403.180], ["M9", 402.480, 407.180],
  ["M9", 488.880, 395.180], ["M9", 488.880, 399.180], ["M9", 488.880, 403.180], ["M9", 488.880, 407.180],
  ["M9", 575.280, 395.180], ["M9", 575.280, 399.180], ["M9", 575.280, 403.180], ["M9", 575.280, 407.180],
  ["M9", 661.680, 395.180], ["M9", 661.680, 399.180], ["M9", 661.680, 403.180], ["M9", 661.680, 407.180],
  ["M9", 748.080, 395.180], ["M9", 748.080, 399.180], ["M9", 748.080, 403.180], ["M9", 748.080, 407.180],
  ["M9", 834.480, 395.180], ["M9", 834.480, 399.180], ["M9", 834.480, 403.180], ["M9", 834.480, 407.180],
]
sources.VSS = [
  ["M9", 54.280, 6.380], ["M9", 54.280, 10.380], ["M9", 54.280, 14.380], ["M9", 54.280, 18.380],
  ["M9", 140.680, 6.380], ["M9", 140.680, 10.380], ["M9", 140.680, 14.380], ["M9", 140.680, 18.380],
  ["M9", 227.080, 6.380], ["M9", 227.080, 10.380], ["M9", 227.080, 14.380], ["M9", 227.080, 18.380],
  ["M9", 313.480, 6.380], ["M9", 313.480, 10.380], ["M9", 313.480, 14.380], ["M9", 313.480, 18.380],
  ["M9", 399.880, 6.380], ["M9", 399.880, 10.380], ["M9", 399.880, 14.380], ["M9", 399.880, 18.380],
  ["M9", 486.280, 6.380], ["M9", 486.280, 10.380], ["M9", 486.280, 14.380], ["M9", 486.280, 18.380],
  ["M9", 572.680, 6.380], ["M9", 572.680, 10.380], ["M9", 572.680, 14.380], ["M9", 572.680, 18.380],
  ["M9", 659.080, 6.380], ["M9", 659.080, 10.380], ["M9", 659.080, 14.380], ["M9", 659.080, 18.380],
  ["M9", 745.480, 6.380], ["M9", 745.480, 10.380], ["M9", 745.480, 14.380], ["M9", 745.480, 18.380],
  ["M9", 831.880, 6.380], ["M9", 831.880, 10.380], ["M9", 831.880, 14.380], ["M9", 831.880, 18.380],
  ["M9", 11.080, 49.580], ["M9", 11.080, 53.580], ["M9", 11.080, 57.580], ["M9", 11.080, 61.580],
  ["M9", 97.480, 49.580], ["M9", 97.480, 53.580], ["M9", 97.480, 57.580], ["M9", 97.480, 61.580],
  ["M9", 183.880, 49.580], ["M9", 183.880, 53.580], ["M9", 183.880, 57.580], ["M9", 183.880, 61.580],
  ["M9", 270.280, 49.580], ["M9", 270.280, 53.580], ["M9", 270.280, 57.580], ["M9", 270.280, 61.580],
  ["M9", 356.680, 49.580], ["M9", 356.680, 53.580], ["M9", 356.680, 57.580], ["M9", 356.680, 61.580],
  ["M9", 443.080, 49.580], ["M9", 443.080, 53.580], ["M9", 443.080, 57.580], ["M9", 443.080, 61.580],
  ["M9", 529.480, 49.580], ["M9", 529.480, 53.580], ["M9", 529.480, 57.580], ["M9", 529.480, 61.580],
  ["M9", 615.880, 49.580], ["M9", 615.880, 53.580], ["M9", 615.880, 57.580], ["M9", 615.880, 61.580],
  ["M9", 702.280, 49.580], ["M9", 702.280, 53.580], ["M9", 702.280, 57.580], ["M9", 702.280, 61.580],
  ["M9", 788.680, 49.580], ["M9", 788.680, 53.580], ["M9", 788.680, 57.580], ["M9", 788.680, 61.580],
  ["M9", 54.280, 92.780], ["M9", 54.280, 96.780], ["M9", 54.280, 100.780], ["M9", 54.280, 104.780],
  ["M9", 140.680, 92.780], ["M9", 140.680, 96.780], ["M9", 140.680, 100.780], ["M9", 140.680, 104.780],
  ["M9", 227.080, 92.780], ["M9", 227.080, 96.780], ["M9", 227.080, 100.780], ["M9", 227.080, 104.780],
  ["M9", 313.480, 92.780], ["M9", 313.480, 96.780], ["M9", 313.480, 100.780], ["M9", 313.480, 104.780],
  ["M9", 399.880, 92.780], ["M9", 399.880, 96.780], ["M9", 399.880, 100.780], ["M9", 399.880, 104.780],
  ["M9", 486.280, 92.780], ["M9", 486.280, 96.780], ["M9", 486.280, 100.780], ["M9", 486.280, 104.780],
  ["M9", 572.680, 92.780], ["M9", 572.680, 96.780], ["M9", 572.680, 100.780], ["M9", 572.680, 104.780],
  ["M9", 659.080, 92.780], ["M9", 659.080, 96.780], ["M9", 659.080, 100.780], ["M9", 659.080, 104.780],
  ["M9", 745.480, 92.780], ["M9", 745.480, 96.780], ["M9", 745.480, 100.780], ["M9", 745.480, 104.780],
  ["M9", 831.880, 92.780], ["M9", 831.880, 96.780], ["M9", 831.880, 100.780], ["M9", 831.880, 104.780],
  ["M9", 11.080, 135.980], ["M9", 11.080, 139.980], ["M9", 11.080, 143.980], ["M9", 11.080, 147.980],
  ["M9", 97.480, 135.980], ["M9", 97.480, 139.980], ["M9", 97.480, 143.980], ["M9", 97.480, 147.980],
  ["M9", 183.880, 135.980], ["M9", 183.880, 139.980], ["M9", 183.880, 143.980], ["M9", 183.880, 147.980],
  ["M9", 270.280, 135.980], ["M9", 270.280, 139.980], ["M9", 270.280, 143.980], ["M9", 270.280, 147.980],
  ["M9", 356.680, 135.980], ["M9", 356.680, 139.980], ["M9", 356.680, 143.980], ["M9", 356.680, 147.980],
  ["M9", 443.080, 135.980], ["M9", 443.080, 139.980], ["M9", 443.080, 143.980], ["M9", 443.080, 147.980],
  ["M9", 529.480, 135.980], ["M9", 529.480, 139.980], ["M9", 529.480, 143.980], ["M9", 529.480, 147.980],
  ["M9", 615.880, 135.980], ["M9", 615.880, 139.980], ["M9", 615.880, 143.980], ["M9", 615.880, 147.980],
  ["M9", 702.280, 135.980], ["M9", 702.280, 139.980], ["M9", 702.280, 143.980], ["M9", 702.280, 147.980],
  ["M9", 788.680, 135.980], ["M9", 788.680, 139.980], ["M9", 788.680, 143.980], ["M9", 788.680, 147.980],
  ["M9", 54.280, 179.180], ["M9", 54.280, 183.180], ["M9", 54.280, 187.180], ["M9", 54.280, 191.180],
  ["M9", 140.680, 179.180], ["M9", 140.680, 183.180], ["M9", 140.680, 187.180], ["M9", 140.680, 191.180],
  ["M9", 227.080, 179.180], ["M9", 227.080, 183.180], ["M9", 227.080, 187.180], ["M9", 227.080, 191.180],
  ["M9", 313.480, 179.180], ["M9", 313.480, 183.180], ["M9", 313.480, 187.180], ["M9", 313.480, 191.180],
  ["M9", 399.880, 179.180], ["M9", 399.880, 183.180], ["M9", 399.880, 187.180], ["M9", 399.880, 191.180],
  ["M9", 486.280, 179.180], ["M9", 486.280, 183.180], ["M9", 486.280, 187.180], ["M9", 486.280, 191.180],
  ["M9", 572.680, 179.180], ["M9", 572.680, 183.180], ["M9", 572.680, 187.180], ["M9", 572.680, 191.180],
  ["M9", 659.080, 179.180], ["M9", 659.080, 183.180], ["M9", 659.080, 187.180], ["M9", 659.080, 191.180],
  ["M9", 745.480, 179.180], ["M9", 745.480, 183.180], ["M9", 745.480, 187.180], ["M9", 745.480, 191.180],
  ["M9", 831.880, 179.180], ["M9", 831.880, 183.180], ["M9", 831.880, 187.180], ["M9", 831.880, 191.180],
  ["M9", 11.080, 222.380], ["M9", 11.080, 226.380], ["M9", 11.080, 230.380], ["M9", 11.080, 234.380],
  ["M9", 97.480, 222.380], ["M9", 97.480, 226.380], ["M9", 97.480, 230.380], ["M9", 97.480, 234.380],
  ["M9", 183.880, 222.380], ["M9", 183.880, 226.380], ["M9", 183.880, 230.380], ["M9", 183.880, 234.380],
  ["M9", 270.280, 222.380], ["M9", 270.280, 226.380], ["M9", 270.280, 230.380], ["M9", 270.280, 234.380],
  ["M9", 356.680, 222.380], ["M9", 356.680, 226.380], ["M9", 356.680, 230.380], ["M9", 356.680, 234.380],
  ["M9", 443.080, 222.380], ["M9", 443.080, 226.380], ["M9", 443.080, 230.380], ["M9", 443.080, 234.380],
  ["M9", 529.480, 222.380], ["M9", 529.480, 226.380], ["M9", 529.480, 230.380], ["M9", 529.480, 234.380],
  ["M9", 615.880, 222.380], ["M9", 615.880, 226.380], ["M9", 615.880, 230.380], ["M9", 615.880, 234.380],
  ["M9", 702.280, 222.380], ["M9", 702.280, 226.380], ["M9", 702.280, 230.380], ["M9", 702.280, 234.380],
  ["M9", 788.680, 222.380], ["M9", 788.680, 226.380], ["M9", 788.680, 230.380], ["M9", 788.680, 234.380],
  ["M9", 54.280, 265.580], ["M9", 54.280, 269.580], ["M9", 54.280, 273.580], ["M9", 54.280, 277.580],
  ["M9", 140.680, 265.580], ["M9", 140.680, 269.580], ["M9", 140.680, 273.580], ["M9", 140.680, 277.580],
  ["M9", 227.080, 265.580], ["M9", 227.080, 269.580], ["M9", 227.080, 273.580], ["M9", 227.080, 277.580],
  ["M9", 313.480, 265.580], ["M9", 313.480, 269.580], ["M9", 313.480, 273.580], ["M9", 313.480, 277.580],
  ["M9", 399.880, 265.580], ["M9", 399.880, 269.580], ["M9", 399.880, 273.580], ["M9", 399.880, 277.580],
  ["M9", 486.280, 265.580], ["M9", 486.280, 269.580], ["M9", 486.280, 273.580], ["M9", 486.280, 277.580],
  ["M9", 572.680, 265.580], ["M9", 572.680, 269.580], ["M9", 572.680, 273.580], ["M9", 572.680, 277.580],
  ["M9", 659.080, 265.580], ["M9", 659.080, 269.580], ["M9", 659.080, 273.580], ["M9", 659.080, 277.580],
  ["M9", 745.480, 265.580], ["M9", 745.480, 269.580], ["M9", 745.480, 273.580], ["M9", 745.480, 277.580],
  ["M9", 831.880, 265.580], ["M9", 831.880, 269.580], ["M9", 831.880, 273.580], ["M9", 831.880, 277.580],
  ["M9", 11.080, 308.780], ["M9", 11.080, 312.780], ["M9", 11.080, 316.780], ["M9", 11.080, 320.780],
  ["M9", 97.480, 308.780], ["M9", 97.480, 312.780], ["M9", 97.480, 316.780], ["M9", 97.480, 320.780],
  ["M9", 183.880, 308.780], ["M9", 183.880, 312.780], ["M9", 183.880, 316.780], ["M9", 183.880, 320.780],
  ["M9", 270.280, 308.780], ["M9", 270.280, 312.780], ["M9", 270.280, 316.780], ["M9", 270.280, 320.780],
  ["M9", 356.680, 308.780], ["M9", 356.680, 312.780], ["M9", 356.680, 316.780], ["M9", 356.680, 320.780],
  ["M9", 443.080, 308.780], ["M9", 443.080, 312.780], ["M9", 443.080, 316.780], ["M9", 443.080, 320.780],
  ["M9", 529.480, 308.780], ["M9", 529.480, 312.780], ["M9", 529.480, 316.780], ["M9", 529.480, 320.780],
  ["M9", 615.880, 308.780], ["M9", 615.880, 312.780], ["M9", 615.880, 316.780], ["M9", 615.880, 320.780],
  ["M9", 702.280, 308.780], ["M9", 702.280, 312.780], ["M9", 702.280, 316.780], ["M9", 702.280, 320.780],
  ["M9", 788.680, 308.780], ["M9", 788.680, 312.780], ["M9", 788.680, 316.780], ["M9", 788.680, 320.780],
  ["M9", 54.280, 351.980], ["M9", 54.280, 355.980], ["M9", 54.280, 359.980], ["M9", 54.280, 363.980],
  ["M9", 140.680, 351.980], ["M9", 140.680, 355.980], ["M9", 140.680, 359.980], ["M9", 140.680, 363.980],
  ["M9", 227.080, 351.980], ["M9", 227.080, 355.980], ["M9", 227.080, 359.980], ["M9", 227.080, 363.980],
  ["M9", 313.480, 351.980], ["M9", 313.480, 355.980], ["M9", 313.480, 359.980], ["M9", 313.480, 363.980],
  ["M9", 399.880, 351.980], ["M9", 399.880, 355.980], ["M9", 399.880, 359.980], ["M9", 399.880, 363.980],
  ["M9", 486.280, 351.980], ["M9", 486.280, 355.980], ["M9", 486.280, 359.980], ["M9", 486.280, 363.980],
  ["M9", 572.680, 351.980], ["M9", 572.680, 355.980], ["M9", 572.680, 359.980], ["M9", 572.680, 363.980],
  ["M9", 659.080, 351.980], ["M9", 659.080, 355.980], ["M9", 659.080, 359.980], ["M9", 659.080, 363.980],
  ["M9", 745.480, 351.980], ["M9", 745.480, 355.980], ["M9", 745.480, 359.980], ["M9", 745.480, 363.980],
  ["M9", 831.880, 351.980], ["M9", 831.880, 355.980], ["M9", 831.880, 359.980], ["M9", 831.880, 363.980],
  ["M9", 11.080, 395.180], ["M9", 11.080, 399.180], ["M9", 11.080, 403.180], ["M9", 11.080, 407.180],
  ["M9", 97.480, 395.180], ["M9", 97.480, 399.180], ["M9", 97.480, 403.180], ["M9", 97.480, 407.180],
  ["M9", 183.880, 395.180], ["M9", 183.880, 399.180], ["M9", 183.880, 403.180], ["M9", 183.880, 407.180],
  ["M9", 270.280, 395.180], ["M9", 270.280, 399.180], ["M9", 270.280, 403.180], ["M9", 270.280, 407.180],
  ["M9", 356.680, 395.180], ["M9", 356.680, 399.180], ["M9", 356.680, 403.180], ["M9", 356.680, 407.180],
  ["M9", 443.080, 395.180], ["M9", 443.080, 399.180], ["M9", 443.080, 403.180], ["M9", 443.080, 407.180],
  ["M9", 529.480, 395.180], ["M9", 529.480, 399.180], ["M9", 529.480, 403.180], ["M9", 529.480, 407.180],
  ["M9", 615.880, 395.180], ["M9", 615.880, 399.180], ["M9", 615.880, 403.180], ["M9", 615.880, 407.180],
  ["M9", 702.280, 395.180], ["M9", 702.280, 399.180], ["M9", 702.280, 403.180], ["M9", 702.280, 407.180],
  ["M9", 788.680, 395.180], ["M9", 788.680, 399.180], ["M9", 788.680, 403.180], ["M9", 788.680, 407.180],
]
# END BUMPS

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

# FIXED AND UNREAD AXI FIELDS
# Reads and writes are single 64-byte beats with one ID (interface specification, soft-buffer links), so
# the address's low bits, the IDs, lengths, sizes, bursts, locks, caches, protections, the write strobes
# and WLAST are constants, and RID, RLAST, BID and the two read data bits that carry no group are not read.
[[allow]]
what = "constant_output"
names = ["sbr_araddr[0]", "sbr_araddr[1]", "sbr_araddr[2]", "sbr_araddr[3]", "sbr_araddr[4]", "sbr_araddr[5]",
         "sbr_arid*", "sbr_arlen*", "sbr_arsize*", "sbr_arburst*", "sbr_arlock", "sbr_arcache*", "sbr_arprot*",
         "sbw_awaddr[0]", "sbw_awaddr[1]", "sbw_awaddr[2]", "sbw_awaddr[3]", "sbw_awaddr[4]", "sbw_awaddr[5]",
         "sbw_awid*", "sbw_awlen*", "sbw_awsize*", "sbw_awburst*", "sbw_awlock", "sbw_awcache*", "sbw_awprot*",
         "sbw_wstrb*", "sbw_wlast"]
reason = "single-beat AXI4 transfers in one ID: these fields are fixed by the interface specification"

[[allow]]
what = "unread_input"
names = ["sbr_rdata[510]", "sbr_rdata[511]", "sbr_rid*", "sbr_rlast", "sbw_bid*"]
reason = "one ID and single-beat reads, so RID, RLAST and BID carry nothing; read data bits 511:510 hold no group"
