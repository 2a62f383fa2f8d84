import argparse
import sys


def scaled(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with every capacitance scaled up.")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, default=10.0)
    args = parser.parse_args()

    changed = 0
    section = ""
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                line = scaled(line, args.factor)
                section = ""
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                line = scaled(line, args.factor)
                changed += 1
            target.write(line)
    if not changed:
        sys.exit(f"{args.spef}: no capacitance found")
    print(f"{changed} capacitances scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
