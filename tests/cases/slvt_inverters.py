#!/usr/bin/env python3
# A copy of a placed slice DEF in which every LVT inverter and buffer is
# taken in SLVT. Eight such slices bring the block above the specification's
# SLVT share, and the share check must fail.

import re
import sys

LVT_INVERTER = re.compile(r"^(\s*-\s+\S+\s+(?:INV|BUF)\w+_ASAP7_75t_)L(\s)")


def main():
    source, copy = sys.argv[1:3]
    changed = 0
    with open(source) as layout, open(copy, "w") as output:
        for line in layout:
            line, count = LVT_INVERTER.subn(r"\1SL\2", line)
            changed += count
            output.write(line)
    print(f"{changed} inverters and buffers taken in SLVT")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
