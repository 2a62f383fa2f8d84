import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # PORT LIST
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    body_start = header.start(1) + len(",\n    ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"port {port} is not declared once as an output")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
