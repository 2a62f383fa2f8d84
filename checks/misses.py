#!/usr/bin/env python3

import argparse
import re
import sys

# TOLERANCES
# A found figure may be worse than its row by this much and still stand under it. Rows give slack to 0.1 ps,
# and 2 ps, under a tenth of the setup uncertainty, lets a landing move a listed path a little without a new row.
SLACK_TOLERANCE_PS = 2.0
# Counts are exact, so one router violation or misplaced cell more than the row lists is a new miss.
COUNT_TOLERANCE = 0

# Floorplan items whose FAIL line opens with the count of what fails, and that count's unit.
FLOORPLAN_COUNTS = {
    "band_logic": "logic cell",
    "halos": "cell",
    "pin_channels": "SRAM",
}


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def count_figure(text, unit):
    match = re.match(rf"(\d[\d,]*) {re.escape(unit)}s?\b", text)
    return int(match.group(1).replace(",", "")) if match else None


def slack_figure(text):
    match = re.match(r"([+-]?\d+(?:\.\d+)?) ps\b", text)
    return float(match.group(1)) if match else None


# A miss is its text, its figure (None where the text gives none to compare) and its unit.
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
    for check, name in (("max", "setup"), ("min", "hold")):
        if figures[check] < 0:
            misses[f"slack_{level}_{name}"] = (f"{figures[check]:.1f} ps", round(figures[check], 1), "ps")
    return misses


def route_misses(level, path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith(("\t", " ")):
                raise ValueError(f"{path}: unread line: {line.strip()}")
    if not count:
        return {}
    return {f"routing_{level}": (f"{count} router violations", count, "router violation")}


def check_misses(level, path):
    misses = {}
    closing = None
    with open(path) as log:
        for line in log:
            match = re.match(r"FAIL (\w+): (.*)", line)
            if match:
                item, text = match.group(1), match.group(2).strip()
                unit = FLOORPLAN_COUNTS.get(item)
                figure = count_figure(text, unit) if unit else None
                misses[f"floorplan_{level}_{item}"] = (text, figure, unit)
            if re.match(r"\d+ passed, \d+ failed", line):
                closing = line.strip()
    if closing is None:
        raise ValueError(f"{path}: the check did not finish")
    return misses


# Gives whether a found miss stands under its row, the verdict, and a note where the row is out of date.
def compare(figure, unit, reason):
    if reason is None:
        return False, "NOT LISTED", None
    if figure is None:
        return False, "NOT LISTED: the check's line gives no figure to compare with the row", None

    if unit == "ps":
        listed = slack_figure(reason)
        if listed is None:
            return False, "NOT LISTED: the row does not open with a slack in ps", None
        worse = round(listed - figure, 1)
        shown = f"{listed:.1f} ps"
        if worse > SLACK_TOLERANCE_PS:
            return False, f"NOT LISTED: {worse:.1f} ps worse than the row's {shown}, tolerance {SLACK_TOLERANCE_PS:.1f} ps", None
    else:
        listed = count_figure(reason, unit)
        if listed is None:
            return False, f"NOT LISTED: the row does not open with a count of {unit}s", None
        worse = figure - listed
        shown = f"{listed}"
        if worse > COUNT_TOLERANCE:
            return False, f"NOT LISTED: {worse} more than the row's {shown}, tolerance {COUNT_TOLERANCE}", None

    note = f"better than the row's {shown}; bring the row up to date" if worse < 0 else None
    return True, f"listed at {shown}", note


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
    for key, (text, figure, unit) in sorted(found.items()):
        covered, state, note = compare(figure, unit, listed.get(key))
        unlisted += not covered
        print(f"miss {key}: {text} ({state})")
        if note:
            print(f"note {key}: {text} is {note}")
    # The placement's slack keys are a prefix of the route's, so slack rows are matched whole.
    own_keys = {f"slack_{item.split('=', 1)[0]}_{name}" for item in args.slack for name in ("setup", "hold")}
    own_keys |= {f"routing_{item.split('=', 1)[0]}" for item in args.route}
    own_prefixes = tuple(f"floorplan_{item.split('=', 1)[0]}_" for item in args.check)
    stale = sorted(key for key in listed if (key in own_keys or key.startswith(own_prefixes)) and key not in found)
    for key in stale:
        print(f"stale row {key}: nothing fails under it; remove the row")
    print(f"misses: {len(found) - unlisted} listed, {unlisted} not listed, {len(stale)} stale rows")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
