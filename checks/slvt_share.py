#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_masters(path):
    masters = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if not masters:
        raise ValueError(f"{path}: no components")
    return masters


# Counts of one level, its own cells only: taps, fillers and decaps carry no logic and
# are left out, and macros and partitions are counted apart.
def count_level(masters):
    counts = {"cells": 0, "slvt": 0, "physical": 0, "other": {}}
    for master, number in masters.items():
        match = STANDARD_CELL.match(master)
        if not match:
            counts["other"][master] = number
        elif match.group(1).startswith(PHYSICAL_ONLY):
            counts["physical"] += number
        else:
            counts["cells"] += number
            if match.group(2) == "SL":
                counts["slvt"] += number
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, metavar="NAME=DEF")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the block, in percent")
    args = parser.parse_args()

    try:
        top_name, top_def = args.top.split("=", 1)
        top = count_level(read_masters(top_def))
        levels = [(top_name, top, 1)]
        for item in args.partition:
            name, path = item.split("=", 1)
            copies = top["other"].pop(name, 0)
            if copies == 0:
                raise ValueError(f"{top_def}: no instance of {name}")
            levels.insert(0, (name, count_level(read_masters(path)), copies))
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    cells = 0
    slvt = 0
    print(f"{'level':12} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share':>7}  left out")
    for name, counts, copies in levels:
        share = 100.0 * counts["slvt"] / counts["cells"]
        others = ", ".join(f"{number} {master}" for master, number in sorted(counts["other"].items()))
        left_out = f"{counts['physical']} taps, fillers and decaps" + (f", {others}" if others else "")
        print(f"{name:12} {copies:6d} {counts['cells']:8d} {counts['slvt']:7d} {share:6.1f}%  {left_out}")
        cells += copies * counts["cells"]
        slvt += copies * counts["slvt"]
    share = 100.0 * slvt / cells
    print(f"{'block':12} {'':6} {cells:8d} {slvt:7d} {share:6.1f}%")

    if share > args.limit:
        print(f"FAIL slvt_share: {share:.1f}% of the block's cells are SLVT, above {args.limit:g}%")
        return 1
    print(f"PASS slvt_share: {share:.1f}% of the block's cells are SLVT, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
