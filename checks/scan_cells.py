#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive (\w+)\b.*?^endprimitive", re.S | re.M)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's folder of RVT cell models")
    parser.add_argument("--flavour", action="append", required=True, help="name suffix, such as L or SL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The kit's dff.v repeats three flops of the SEQ file for another
    # simulator, and every file carries the same primitives: each is taken once.
    sources = sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(pathlib.Path(args.models) / "empty.v")
    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        print(f"scan cells: no cell models in {args.models}", file=sys.stderr)
        return 1

    lines = ["`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    for flavour in args.flavour:
        for text in modules.values():
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"scan cells: {len(modules)} cells in {len(args.flavour)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
