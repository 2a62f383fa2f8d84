#!/usr/bin/env python3

import argparse
import csv
import heapq
import math
import re
import statistics
import sys
from collections import defaultdict

UPPER = ["M5", "M6", "M7", "M8", "M9"]


class Malformed(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Malformed(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Malformed(f"{where}: '{text}' is not finite")
    return value


# ANALYSIS SETTINGS
# The solver's script for the net holds its supply, resistances and feed boxes.
def analysis_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Malformed(f"{path}: {error.strerror}")
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.MULTILINE)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.MULTILINE)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.MULTILINE)
    if not (volts and ohms and sources):
        raise Malformed(f"{path}: no supply, resistances or feed points")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2:
        raise Malformed(f"{path}: odd resistance list")
    resistance = {name: number(value, path) for name, value in zip(words[0::2], words[1::2])}
    boxes = []
    for layer, corners in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', sources.group(1)):
        values = [number(value, path) / 1000.0 for value in re.findall(r'"([^"]*)"', corners)]
        if len(values) != 4:
            raise Malformed(f"{path}: feed box with {len(values)} corners")
        boxes.append((layer, *values))
    if not boxes:
        raise Malformed(f"{path}: no feed boxes")
    return number(volts.group(1), path), resistance, boxes


# LAYOUT
# Strap width of each layer and the cut count of each via array, from the
# special nets of the DEF.
def layout(path, net, macro_pattern):
    widths = defaultdict(lambda: defaultdict(float))
    cuts = {}
    arrays = defaultdict(list)
    components = {}
    units = None
    section = None
    current_net = None
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found and re.fullmatch(macro_pattern, found.group(1)):
                    if found.group(4) != "N":
                        raise Malformed(f"{path}: {found.group(1)} is placed {found.group(4)}, and only N is read")
                    components[found.group(1)] = (int(found.group(2)), int(found.group(3)))
                if line.startswith("END COMPONENTS"):
                    section = None
                continue
            if line.startswith("VIAS "):
                section = "vias"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END VIAS") or line.startswith("END SPECIALNETS"):
                if section == "special":
                    break
                section = None
                continue
            if section == "vias" and line.strip().startswith("- "):
                words = line.split()
                name = words[1]
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    count = int(words[at + 1]) * int(words[at + 2])
                    size = words.index("CUTSIZE")
                    spacing = words.index("CUTSPACING")
                    cut = int(words[size + 1]), int(words[size + 2])
                    space = int(words[spacing + 1]), int(words[spacing + 2])
                    rows, columns = int(words[at + 1]), int(words[at + 2])
                    half = ((columns * cut[0] + (columns - 1) * space[0]) / 2, (rows * cut[1] + (rows - 1) * space[1]) / 2)
                    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                else:
                    count = len(re.findall(r"RECT V\d", line))
                    layers = sorted(set(re.findall(r"RECT (M\d)", line)))
                    layers = [layers[0], None, layers[-1]]
                    xs = [int(value) for value in re.findall(r"RECT V\d \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", line) for value in value]
                    ys = [int(value) for value in re.findall(r"RECT V\d \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", line) for value in value]
                    half = (max(map(abs, xs or [0])), max(map(abs, ys or [0])))
                cuts[name] = (count, layers[0], layers[2], half)
                continue
            if section == "special":
                words = line.split()
                if words[:1] == ["-"]:
                    current_net = words[1]
                    continue
                if current_net != net:
                    continue
                found = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) .*?\( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?\s*;?\s*$", line)
                if not found:
                    continue
                layer, width = found.group(1), int(found.group(2))
                x0, y0 = int(found.group(3)), int(found.group(4))
                if found.group(5) is not None:
                    x1 = x0 if found.group(5) == "*" else int(found.group(5))
                    y1 = y0 if found.group(6) == "*" else int(found.group(6))
                    if width:
                        widths[layer][width] += abs(x1 - x0) + abs(y1 - y0)
                elif found.group(7) in cuts:
                    count, bottom, top, half = cuts[found.group(7)]
                    arrays[(bottom, top)].append((x0 - half[0], y0 - half[1], x0 + half[0], y0 + half[1], count))
                elif found.group(7):
                    raise Malformed(f"{path}: via {found.group(7)} is not defined")
    if units is None:
        raise Malformed(f"{path}: no UNITS line")
    width = {layer: max(used, key=used.get) / units for layer, used in widths.items()}
    scaled = {pair: [tuple(value / units for value in box[:4]) + (box[4],) for box in boxes] for pair, boxes in arrays.items()}
    placed = {name: (x / units, y / units) for name, (x, y) in components.items()}
    return width, scaled, placed


def macro_size(path):
    with open(path) as text:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.MULTILINE)
    if not found:
        raise Malformed(f"{path}: no SIZE")
    return float(found.group(1)), float(found.group(2))


def macro_pin_width(path, net, layer):
    widths = defaultdict(float)
    inside = False
    on_layer = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["PIN", net]:
                inside = True
            elif inside and words[:2] == ["END", net]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                on_layer = words[1] == layer
            elif inside and on_layer and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                widths[round(min(x1 - x0, y1 - y0), 4)] += max(x1 - x0, y1 - y0)
    if not widths:
        raise Malformed(f"{path}: no {layer} shape of pin {net}")
    return max(widths, key=widths.get)


# BUCKETS
# A coarse grid to find the via array under a via segment.
class Buckets:
    def __init__(self, boxes, size=4.0):
        self.size = size
        self.cells = defaultdict(list)
        for box in boxes:
            for i in range(int(box[0] // size), int(box[2] // size) + 1):
                for j in range(int(box[1] // size), int(box[3] // size) + 1):
                    self.cells[(i, j)].append(box)

    # The solver merges nodes, so a via's node may lie just off its array.
    def find(self, x, y, slack=1.0):
        near = []
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for box in self.cells.get((int(x // self.size) + i, int(y // self.size) + j), []):
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= slack:
                        near.append((gap, box))
        return min(near)[1] if near else None


def read_segments(path):
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    segments = []
    try:
        stream = open(path)
    except OSError as error:
        raise Malformed(f"{path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        if next(rows, None) != header:
            raise Malformed(f"{path}: not a current file of the solver")
        for index, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Malformed(f"{path}:{index}: {len(row)} fields")
            where = f"{path}:{index}"
            if not re.fullmatch(r"M\d+", row[0]) or not re.fullmatch(r"M\d+", row[3]):
                raise Malformed(f"{where}: unknown layer")
            first = (row[0], number(row[1], where), number(row[2], where))
            second = (row[3], number(row[4], where), number(row[5], where))
            current = number(row[6], where)
            if current < 0:
                raise Malformed(f"{where}: negative current")
            if row[0] not in UPPER or row[3] not in UPPER:
                continue
            segments.append((first, second, current))
    if not segments:
        raise Malformed(f"{path}: no segment on {', '.join(UPPER)}")
    return segments


def read_voltages(path):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    found = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Malformed(f"{path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        if next(rows, None) != header:
            raise Malformed(f"{path}: not a voltage file of the solver")
        for index, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise Malformed(f"{path}:{index}: {len(row)} fields")
            where = f"{path}:{index}"
            found[row[0].replace("\\", "")] = (number(row[3], where), number(row[4], where), number(row[5], where))
    if not found:
        raise Malformed(f"{path}: no instance")
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def analyse(net, folder, def_path, lef_path, macro_pattern, window):
    supply, resistance, feeds = analysis_settings(f"{folder}/{net}.tcl")
    segments = read_segments(f"{folder}/{net}.current.csv")
    voltages = read_voltages(f"{folder}/{net}.voltage.csv")
    width, arrays, placed = layout(def_path, net, macro_pattern)
    pin_width = macro_pin_width(lef_path, net, "M6")
    rail = supply if supply > 0 and any(v > supply / 2 for _, _, v in voltages.values()) else 0.0

    # Macros: the instance's point is the centre of its supply pins.
    macros = {name: point for name, point in voltages.items() if re.fullmatch(macro_pattern, name)}
    if not macros:
        raise Malformed(f"{folder}/{net}.voltage.csv: no instance matches {macro_pattern}")
    size = macro_size(lef_path)
    macro_boxes = {}
    for name in macros:
        if name not in placed:
            raise Malformed(f"{def_path}: {name} is not placed")
        x, y = placed[name]
        macro_boxes[name] = (x, y, x + size[0], y + size[1])

    buckets = {pair: Buckets(boxes) for pair, boxes in arrays.items()}
    share = defaultdict(int)
    located = []
    for first, second, current in segments:
        if first[0] != second[0]:
            pair = tuple(sorted([first[0], second[0]], key=lambda name: int(name[1:])))
            if pair not in buckets:
                raise Malformed(f"{net}: via segment {pair} at ({first[1]}, {first[2]}) has no array in the layout")
            box = buckets[pair].find(first[1], first[2])
            if box is None:
                raise Malformed(f"{net}: no via array under ({first[1]}, {first[2]}) on {pair}")
            share[box] += 1
            located.append(box)
        else:
            located.append(None)

    # GRAPH
    graph = defaultdict(list)
    for (first, second, current), box in zip(segments, located):
        if box is not None:
            cut_layer = "V" + str(min(int(first[0][1:]), int(second[0][1:])))
            ohms = resistance[cut_layer] * share[box] / box[4]
        else:
            length = math.hypot(first[1] - second[1], first[2] - second[2])
            on_pin = first[0] == "M6" and any(inside(first[1:], box) for box in macro_boxes.values())
            layer_width = pin_width if on_pin else width.get(first[0])
            if not layer_width:
                raise Malformed(f"{net}: no strap width on {first[0]}")
            ohms = resistance[first[0]] * length / layer_width
        graph[first].append((second, current * ohms))
        graph[second].append((first, current * ohms))

    # DROP AT EACH NODE
    # The solver writes every segment's current but voltages only at instance
    # pins, so the drop at a node is rebuilt as the least sum of |I| R over the
    # segments from a feed point. Along the current's own path that sum is the
    # drop, and no other path can give less.
    feed_buckets = Buckets([(x0, y0, x1, y1, layer) for layer, x0, y0, x1, y1 in feeds])
    starts = [node for node in graph if (box := feed_buckets.find(node[1], node[2], slack=0.0)) and box[4] == node[0]]
    if not starts:
        raise Malformed(f"{net}: no node under the feed points")
    distance = {node: 0.0 for node in starts}
    queue = [(0.0, node) for node in starts]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance[node]:
            continue
        for other, drop in graph[node]:
            if value + drop < distance.get(other, math.inf):
                distance[other] = value + drop
                heapq.heappush(queue, (value + drop, other))

    # LEVELS
    # Mean drop of each level over a region, so that the joins between levels
    # add up to the drop at the instance whichever way the current went.
    def level_means(box, levels):
        means = {}
        for level, test in levels:
            values = [distance[node] for node in distance if test(node) and inside(node[1:], box)]
            if not values:
                raise Malformed(f"{net}: no {level} node in ({box[0]:g}, {box[1]:g}) ({box[2]:g}, {box[3]:g})")
            means[level] = statistics.fmean(values)
        return means

    landings = {node for node in graph if node[0] == "M6" and any(other[0] == "M7" for other, _ in graph[node])}
    slice_levels = [("M9", lambda node: node[0] == "M9"), ("M8", lambda node: node[0] == "M8"),
                    ("M7", lambda node: node[0] == "M7"), ("M6 pins", lambda node: node in landings)]
    slices = {}
    for name, (x, y, volts) in sorted(macros.items()):
        box = macro_boxes[name]
        centres = [node for node in graph if node[0] == "M6" and abs(node[1] - x) < 0.01 and inside(node[1:], box)]
        if not centres or not all(node in distance for node in centres):
            raise Malformed(f"{net}: {name} is not reached from the feed points")
        slices[name] = (abs(volts - rail), max(distance[node] for node in centres), level_means(box, slice_levels))

    others = [(abs(volts - rail), name, x, y) for name, (x, y, volts) in voltages.items() if name not in macros]
    if not others:
        raise Malformed(f"{net}: no instance outside the hardened blocks")
    drop, name, x, y = max(others)
    half = window / 2
    band_levels = [("M9", lambda node: node[0] == "M9"), ("M8", lambda node: node[0] == "M8"),
                   ("M7", lambda node: node[0] == "M7"), ("M6", lambda node: node[0] == "M6"),
                   ("M5", lambda node: node[0] == "M5")]
    cell = (name, drop, level_means((x - half, y - half, x + half, y + half), band_levels))
    return supply, slices, cell


def joins(levels, final, drop):
    names = list(levels)
    rows = [(f"bump to {names[0]}", levels[names[0]])]
    rows += [(f"{upper} to {lower}", levels[lower] - levels[upper]) for upper, lower in zip(names, names[1:])]
    rows.append((f"{names[-1]} to {final}", drop - levels[names[-1]]))
    return rows


def report(net, supply, slices, cell):
    mv = 1000.0
    percent = 100.0 / supply
    worst = max(slices, key=lambda name: slices[name][0])
    print(f"{net} at {supply:g} V")
    print()
    print(f"{'join':<28} {'worst slice':>11} {'%':>6} {'median':>7} {'%':>6}")
    tables = {name: joins(levels, "current point", drop) for name, (drop, _, levels) in slices.items()}
    for index, (join, value) in enumerate(tables[worst]):
        typical = statistics.median(table[index][1] for table in tables.values())
        print(f"{join:<28} {value * mv:>11.2f} {value * percent:>6.2f} {typical * mv:>7.2f} {typical * percent:>6.2f}")
    typical = statistics.median(drop for drop, _, _ in slices.values())
    print(f"{'total, reported':<28} {slices[worst][0] * mv:>11.2f} {slices[worst][0] * percent:>6.2f} {typical * mv:>7.2f} {typical * percent:>6.2f}")
    print(f"worst slice {worst}, columns in mV and % of the supply")
    print()
    print(f"{'instance':<28} {'reported':>11} {'rebuilt':>7}")
    for name, (drop, rebuilt, _) in slices.items():
        print(f"{name:<28} {drop * mv:>11.2f} {rebuilt * mv:>7.2f}")
    print()
    name, drop, levels = cell
    print(f"worst cell outside the slices: {name}")
    for join, value in joins(levels, "cell", drop):
        print(f"{join:<28} {value * mv:>11.2f} {value * percent:>6.2f}")
    print(f"{'total, reported':<28} {drop * mv:>11.2f} {drop * percent:>6.2f}")


def main():
    parser = argparse.ArgumentParser(description="static drop of each supply net by join")
    parser.add_argument("--ir", required=True, help="folder of the static analysis (NET.tcl, NET.voltage.csv, NET.current.csv)")
    parser.add_argument("--def", dest="def_path", required=True, help="the analysed layout as DEF")
    parser.add_argument("--lef", required=True, help="the hardened block's abstract")
    parser.add_argument("--macro", default=r"u_slice\d+", help="instance names of the hardened block")
    parser.add_argument("--window", type=float, default=43.2, help="side of the square around the worst other cell, in um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest share by which a rebuilt drop may miss the reported one")
    args = parser.parse_args()

    failed = False
    for net in args.nets:
        try:
            supply, slices, cell = analyse(net, args.ir, args.def_path, args.lef, args.macro, args.window)
        except Malformed as error:
            sys.exit(f"ir_joins: {error}")
        report(net, supply, slices, cell)
        for name, (reported, rebuilt, _) in slices.items():
            if abs(rebuilt - reported) > args.tolerance * reported:
                print(f"ir_joins: {net} {name}: rebuilt {rebuilt * 1e3:.2f} mV against {reported * 1e3:.2f} mV reported", file=sys.stderr)
                failed = True
        print()
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
