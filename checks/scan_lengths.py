#!/usr/bin/env python3

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"scan: chain (\d+) has (\d+) flops of this level")


def stitched_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = CHAIN_LINE.match(line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise ValueError(f"{path}: no complete list of stitched chains")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, metavar="LOG", help="placement log of the level")
    parser.add_argument("--partition", metavar="LOG", help="placement log of the partition under it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        lengths = stitched_lengths(args.level)
        if args.partition:
            # Top chain c runs through chain c mod 4 of its slice, every slice
            # being a copy of the same netlist.
            inner = stitched_lengths(args.partition)
            lengths = {chain: inner[chain % len(inner)] + own for chain, own in lengths.items()}
    except (OSError, ValueError) as error:
        print(f"scan lengths: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        for chain in sorted(lengths):
            output.write(f"{chain} {lengths[chain]}\n")
    print(f"scan lengths: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
