#!/usr/bin/env python3

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)


# Arcs of every pin as (timing type, related pin) pairs
def read_arcs(path):
    arcs = {}
    stack = []
    with open(path) as library:
        for number, line in enumerate(library, 1):
            text = re.sub(r'"[^"]*"', '""', line)
            pin = PIN.match(line)
            if pin:
                stack.append(("pin", pin.group(1)))
                arcs.setdefault(pin.group(1), [])
            elif TIMING.match(line):
                owner = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                if owner is None:
                    raise ValueError(f"{path}:{number}: timing group outside a pin")
                stack.append(("timing", {"pin": owner}))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1][0] == "timing":
                    stack[-1][1][attribute.group(1)] = attribute.group(2).strip()
                stack.extend(("group", None) for _ in range(text.count("{")))
            for _ in range(text.count("}")):
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced braces")
                kind, value = stack.pop()
                if kind == "timing":
                    arcs[value["pin"]].append((value.get("timing_type"), value.get("related_pin")))
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    if not arcs:
        raise ValueError(f"{path}: no pins")
    return arcs


def expand(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def port(text):
    name, _, width = text.partition("=")
    return name, int(width) if width else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--input", action="append", type=port, default=[], metavar="NAME[=WIDTH]")
    parser.add_argument("--output", action="append", type=port, default=[], metavar="NAME[=WIDTH]")
    args = parser.parse_args()
    if not args.input and not args.output:
        parser.error("no port to check")

    failed = 0
    for path in args.libraries:
        try:
            arcs = read_arcs(path)
        except (OSError, ValueError) as error:
            print(f"LIBERTY-SCAN FAIL {error}")
            failed += 1
            continue
        wanted = [(pin, INPUT_ARCS) for name, width in args.input for pin in expand(name, width)]
        wanted += [(pin, OUTPUT_ARCS) for name, width in args.output for pin in expand(name, width)]
        missing = []
        for pin, types in wanted:
            for kind in types:
                if (kind, args.clock) not in arcs.get(pin, []):
                    missing.append(f"{pin} {kind}")
        if missing:
            failed += 1
            shown = ", ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
            print(f"LIBERTY-SCAN FAIL {path}: {len(missing)} of {sum(len(t) for _, t in wanted)} arcs missing: {shown}")
        else:
            print(f"LIBERTY-SCAN PASS {path}: {len(wanted)} pins, every arc to {args.clock} present")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
