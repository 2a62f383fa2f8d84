#!/usr/bin/env python3
# A copy of a timing view without the setup arcs of its scan inputs, as a view
# written with their setup declared false may come out. The scan arc check
# must fail on it.

import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?(scan_in|scan_en)\b')


def main():
    source, copy = sys.argv[1:3]
    lines = open(source).read().splitlines(keepends=True)
    kept = []
    dropped = 0
    inside_scan_pin = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r'^\s*pin\s*\(', line):
            inside_scan_pin = bool(PIN.match(line))
        if inside_scan_pin and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if any(re.search(r"timing_type\s*:\s*setup_rising", text) for text in group):
                dropped += 1
            else:
                kept.extend(group)
            continue
        kept.append(line)
        index += 1
    open(copy, "w").write("".join(kept))
    print(f"dropped {dropped} setup arcs of scan inputs")
    return 0 if dropped else 1


if __name__ == "__main__":
    sys.exit(main())
