#!/usr/bin/env python3
# A copy of a slice DEF in which every LVT cell but the flops and
# clock gates is taken in SLVT. Eight such slices bring the block above the
# specification's SLVT share, and the share check must fail. Taking only the
# inverters and buffers no longer sufficed once the slice's repair had made
# most of them SLVT already: the block then stood at 23.4%.

import re
import sys

LVT_LOGIC = re.compile(r"^(\s*-\s+\S+\s+(?!SDF|DFF|ICG|TAPCELL)\w+_ASAP7_75t_)L(\s)")


def main():
    source, copy = sys.argv[1:3]
    changed = 0
    with open(source) as layout, open(copy, "w") as output:
        for line in layout:
            line, count = LVT_LOGIC.subn(r"\1SL\2", line)
            changed += count
            output.write(line)
    print(f"{changed} logic cells taken in SLVT")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
