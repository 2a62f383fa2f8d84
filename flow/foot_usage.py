import argparse
import re
import sys

# INPUTS
parser = argparse.ArgumentParser(
    description="Track usage at the foot of the top's band, by slice column and by layer, from a global route.")
parser.add_argument("guides", help="route guides of the global route")
parser.add_argument("log", help="the global route's log, for each layer's pitch and direction")
parser.add_argument("def_file", help="a DEF of the same layout, for the slices' places")
parser.add_argument("--slice-lef", required=True, help="the slice's LEF, for its size")
parser.add_argument("--depth", type=float, default=20.0, help="height of the foot above the north slices, um")
parser.add_argument("--band", type=float, nargs=2, default=(0.0, 20.0), metavar=("LOW", "HIGH"),
                    help="rows of the foot to report, um above the north slices")
parser.add_argument("--limit", type=float, default=None,
                    help="fail when a column's mean use of a layer over the reported rows exceeds this share")
options = parser.parse_args()


def fail(text):
    print(f"foot usage: {text}", file=sys.stderr)
    sys.exit(2)


pitch = {}
direction = {}
with open(options.log) as log:
    for line in log:
        found = re.search(r"GRT-0088\] Layer (\S+)\s+Track-Pitch = ([0-9.]+)", line)
        if found:
            pitch[found.group(1)] = float(found.group(2))
        found = re.match(r"(M\d+)\s+(Horizontal|Vertical)\s+\d+", line.strip())
        if found:
            direction[found.group(1)] = found.group(2)
layers = [layer for layer in sorted(direction) if layer in pitch and layer != "M1"]
if not layers:
    fail(f"no layer pitches or directions in {options.log}")

with open(options.slice_lef) as lef:
    text = lef.read()
size = re.search(r"MACRO harq_slice\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
if not size:
    fail(f"no size of harq_slice in {options.slice_lef}")
slice_width, slice_height = float(size.group(1)), float(size.group(2))

units = None
slices = []
with open(options.def_file) as def_file:
    for line in def_file:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*- (\S+) harq_slice \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            slices.append((found.group(1), int(found.group(2)), int(found.group(3))))
        if line.startswith("END COMPONENTS"):
            break
if units is None or len(slices) != 8:
    fail(f"{len(slices)} slices and units {units} in {options.def_file}, 8 slices expected")

north_y = max(y for name, x, y in slices)
band_bottom = north_y + round(slice_height * units)
columns = sorted(x for name, x, y in slices if y == north_y)
width = round(slice_width * units)

# GUIDES
boxes = []
with open(options.guides) as guides:
    for line in guides:
        words = line.split()
        if len(words) == 5 and words[4] in direction:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
if not boxes:
    fail(f"no route guides in {options.guides}")
cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes)

# Demand on each layer in each gcell of the foot, counted as the congestion map
# counts it: a guide that runs at least two gcells along its layer's direction.
low = band_bottom + round(options.band[0] * units)
high = band_bottom + round(options.band[1] * units)
row_low = low // cell
row_high = max(row_low + 1, high // cell)
column_low = min(columns) // cell
column_high = (max(columns) + width) // cell + 1
demand = {layer: {} for layer in layers}
for x0, y0, x1, y1, layer in boxes:
    if layer not in demand or y1 <= row_low * cell or y0 >= row_high * cell:
        continue
    along = (x1 - x0) if direction[layer] == "Horizontal" else (y1 - y0)
    if along < 2 * cell:
        continue
    for row in range(max(y0 // cell, row_low), min(y1 // cell, row_high)):
        for column in range(max(x0 // cell, column_low), min(x1 // cell, column_high)):
            key = (row, column)
            demand[layer][key] = demand[layer].get(key, 0) + 1

tracks = {layer: cell / units / pitch[layer] for layer in layers}

# REPORT
print(f"foot of the band: {options.band[0]:.1f} to {options.band[1]:.1f} um above the north slices "
      f"(y {low / units:.2f} to {high / units:.2f} um), gcells of {cell / units:.3f} um")
print("share of each layer's tracks, mean over the column and the worst gcell row of the foot")
header = "column  x um            " + "".join(f"{layer + ' ' + direction[layer][0]:>14s}" for layer in layers)
print(header)
over_limit = []
for index, x in enumerate(columns):
    first = x // cell
    last = (x + width) // cell
    cells = [(row, column) for row in range(row_low, row_high) for column in range(first, last)]
    words = []
    for layer in layers:
        used = [demand[layer].get(key, 0) for key in cells]
        mean = sum(used) / (len(used) * tracks[layer])
        rows = [sum(demand[layer].get((row, column), 0) for column in range(first, last)) /
                ((last - first) * tracks[layer]) for row in range(row_low, row_high)]
        worst = max(rows)
        words.append(f"{100 * mean:6.1f}/{100 * worst:5.1f}%")
        if options.limit is not None and mean > options.limit:
            over_limit.append(f"column {index} {layer} {100 * mean:.1f}%")
    print(f"{index:<7d} {x / units:6.1f}-{(x + width) / units:6.1f}  " + "".join(f"{word:>14s}" for word in words))

crowded = sum(1 for layer in layers for key, count in demand[layer].items() if count > tracks[layer])
print(f"gcells of the foot over a layer's tracks: {crowded}")
if over_limit:
    print(f"over {100 * options.limit:.0f}%: {', '.join(over_limit)}")
    sys.exit(1)
