#!/usr/bin/env python3

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def slack_misses(level, path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"worst slack (max|min)\s+(-?[0-9.]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"max", "min"}:
        raise ValueError(f"{path}: no setup and hold figures")
    misses = {}
    if figures["max"] < 0:
        misses[f"slack_{level}_setup"] = f"{figures['max']:.1f} ps"
    if figures["min"] < 0:
        misses[f"slack_{level}_hold"] = f"{figures['min']:.1f} ps"
    return misses


def route_misses(level, path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith(("\t", " ")):
                raise ValueError(f"{path}: unread line: {line.strip()}")
    return {f"routing_{level}": f"{count} router violations"} if count else {}


def check_misses(level, path):
    misses = {}
    closing = None
    with open(path) as log:
        for line in log:
            match = re.match(r"FAIL (\w+): (.*)", line)
            if match:
                misses[f"floorplan_{level}_{match.group(1)}"] = match.group(2).strip()
            if re.match(r"\d+ passed, \d+ failed", line):
                closing = line.strip()
    if closing is None:
        raise ValueError(f"{path}: the check did not finish")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slack", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--check", action="append", default=[], metavar="LEVEL=LOG")
    parser.add_argument("--route", action="append", default=[], metavar="LEVEL=DRC_REPORT")
    args = parser.parse_args()

    listed = read_pending(args.pending)
    found = {}
    try:
        for item in args.slack:
            level, path = item.split("=", 1)
            found.update(slack_misses(level, path))
        for item in args.check:
            level, path = item.split("=", 1)
            found.update(check_misses(level, path))
        for item in args.route:
            level, path = item.split("=", 1)
            found.update(route_misses(level, path))
    except (OSError, ValueError) as error:
        print(f"misses: {error}")
        return 1

    unlisted = 0
    for key, figure in sorted(found.items()):
        state = "listed" if key in listed else "NOT LISTED"
        unlisted += key not in listed
        print(f"miss {key}: {figure} ({state})")
    own_prefixes = tuple(f"{kind}_{item.split('=', 1)[0]}_" for kind, items in
                         (("slack", args.slack), ("floorplan", args.check)) for item in items)
    own_prefixes += tuple(f"routing_{item.split('=', 1)[0]}" for item in args.route)
    stale = sorted(key for key in listed if key.startswith(own_prefixes) and key not in found)
    for key in stale:
        print(f"stale row {key}: nothing fails under it; remove the row")
    print(f"misses: {len(found) - unlisted} listed, {unlisted} not listed, {len(stale)} stale rows")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
