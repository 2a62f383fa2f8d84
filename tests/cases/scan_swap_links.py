#!/usr/bin/env python3
# A copy of a netlist in which two scan flops, the 1,000th and the
# 6,000th in the file, trade the nets on their SI pins. The links of two
# chains then cross, or a stretch of one chain closes on itself, and the scan
# check must fail.

import re
import sys

FLOP = re.compile(r"^ SDFHx\w+ +(\S+) +\(.*?\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    source, copy = sys.argv[1:3]
    text = open(source).read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 6000:
        print(f"{source}: only {len(flops)} scan flops", file=sys.stderr)
        return 1

    first, second = flops[999], flops[5999]
    first_net = SCAN_INPUT.search(first.group(0)).group(1)
    second_net = SCAN_INPUT.search(second.group(0)).group(1)
    first_text = SCAN_INPUT.sub(f".SI({second_net})", first.group(0))
    second_text = SCAN_INPUT.sub(f".SI({first_net})", second.group(0))
    text = (text[:first.start()] + first_text + text[first.end():second.start()] + second_text
            + text[second.end():])
    open(copy, "w").write(text)
    print(f"swapped SI of {first.group(1)} ({first_net}) and {second.group(1)} ({second_net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
