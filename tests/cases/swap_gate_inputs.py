import argparse
import re
import sys

# A copy of a flat netlist with the inputs A1 and B of one AO21 gate swapped:
# (A1 & A2) | B becomes (B & A2) | A1, which differs where A2 is 0 and A1 and
# B differ. The equivalence check must fail on it.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", type=int, default=0, help="AO21 gates passed over before the one changed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    gate = re.compile(r"^ AO21x\w+ (\S+) \(\.A1\(([^)]+)\),\s*\.A2\(([^)]+)\),\s*\.B\(([^)]+)\),", re.M)
    candidates = [match for match in gate.finditer(text) if match.group(2) != match.group(4)]
    if len(candidates) <= args.skip:
        sys.exit(f"fewer than {args.skip + 1} AO21 gates with unlike A1 and B in {args.netlist}")
    match = candidates[args.skip]
    name, first, second, third = match.groups()
    changed = match.group(0).replace(f".A1({first})", f".A1({third})", 1)
    changed = changed.replace(f".B({third})", f".B({first})", 1)
    text = text[:match.start()] + changed + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{name}: A1 {first} and B {third} swapped")


if __name__ == "__main__":
    main()
