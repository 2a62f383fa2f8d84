import re
import struct
import sys
import zlib

# USAGE
# congestion_map.py GUIDES ROUTE_LOG PICTURE: the share of the tracks that the
# global routes take in each gcell, the busier direction of the two, from the
# route guides and the tracks of each layer that the router's log gives.
guide_file, log_file, picture_file = sys.argv[1:4]

pitch = {}
direction = {}
with open(log_file) as log:
    for line in log:
        found = re.search(r"GRT-0088\] Layer (\S+)\s+Track-Pitch = ([0-9.]+)", line)
        if found:
            pitch[found.group(1)] = float(found.group(2))
        found = re.match(r"(M\d+)\s+(Horizontal|Vertical)\s+\d+", line.strip())
        if found:
            direction[found.group(1)] = found.group(2)

boxes = []
with open(guide_file) as guides:
    for line in guides:
        words = line.split()
        if len(words) == 5 and words[4] in direction:
            boxes.append((*map(int, words[:4]), words[4]))

# GRID
cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes)
columns = max(box[2] for box in boxes) // cell + 1
rows = max(box[3] for box in boxes) // cell + 1
demand = {"Horizontal": [[0] * columns for row in range(rows)], "Vertical": [[0] * columns for row in range(rows)]}
for x0, y0, x1, y1, layer in boxes:
    along = direction[layer]
    span = (x1 - x0) if along == "Horizontal" else (y1 - y0)
    if span < 2 * cell:
        continue
    for row in range(y0 // cell, y1 // cell):
        for column in range(x0 // cell, x1 // cell):
            demand[along][row][column] += 1
capacity = {kind: sum(cell / 1000.0 / pitch[layer] for layer in direction if direction[layer] == kind)
            for kind in ("Horizontal", "Vertical")}

# COLOURS
# Dark blue is empty, green half used, red full; white is over the tracks.
def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.5, (30, 170, 60)), (0.8, (240, 200, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]

scale = max(1, 800 // columns)
raw = bytearray()
peak = 0.0
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        share = max(demand[kind][row][column] / capacity[kind] for kind in capacity)
        peak = max(peak, share)
        line += bytes(colour(share)) * scale
    for repeat in range(scale):
        raw += b"\x00" + line

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(picture_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    picture.write(chunk(b"IEND", b""))
print(f"congestion map: {columns} x {rows} gcells of {cell / 1000.0} um, busiest {100 * peak:.0f}% of the tracks")
