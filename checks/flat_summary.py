import argparse
import re
from pathlib import Path

WHOLE = re.compile(r"^FLAT (setup|hold) \S+ \S+ wns_ps=(\S+) tns_ns=(\S+) ends=(\d+)$")
SLICE = re.compile(r"^FLAT slice (setup|hold) \S+ \S+ (\S+) (inside|into|out) wns_ps=(\S+) pins=\d+ failing=(\d+) worst=\S+$")
RESULT = re.compile(r"^FLAT (PASS|FAIL)\b(.*)$")
INPUT = re.compile(r"^FLAT (input (?:slice|top)_netlist=.*|reference .*|clocks .*|case .*)$")
ANNOTATION = re.compile(r"^FLAT annotation .*loaded=(\d+)")
WALL = re.compile(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (?:(\d+):)?(\d+):([\d.]+)")
PEAK = re.compile(r"Maximum resident set size \(kbytes\): (\d+)")


def read_session(log):
    whole, worst, result, loaded, inputs = {}, {}, ("FAIL", " no result line"), "-", []
    for line in Path(log).read_text(errors="replace").splitlines():
        if match := WHOLE.match(line):
            whole[match.group(1)] = match.groups()[1:]
        elif match := SLICE.match(line):
            check, slice_name, part, slack, failing = match.groups()
            key = (check, part)
            if key not in worst or float(slack) < float(worst[key][0]):
                worst[key] = (slack, slice_name)
        elif match := ANNOTATION.match(line):
            loaded = match.group(1)
        elif match := INPUT.match(line):
            inputs.append(match.group(1))
        elif match := RESULT.match(line):
            result = match.groups()
    return whole, worst, result, loaded, inputs


def read_usage(path):
    text = Path(path).read_text() if Path(path).exists() else ""
    wall = WALL.search(text)
    peak = PEAK.search(text)
    seconds = int(wall.group(1) or 0) * 3600 + int(wall.group(2)) * 60 + float(wall.group(3)) if wall else None
    return (f"{seconds:.0f}" if wall else "-"), (f"{int(peak.group(1)) / 1048576:.1f}" if peak else "-")


def main():
    parser = argparse.ArgumentParser(description="Table of the flat timing sessions and of each level alone.")
    parser.add_argument("--session", action="append", default=[], help="NAME=LOG, with LOG.time beside it")
    parser.add_argument("--level", action="append", default=[], help="NAME=SLACK_REPORT of the level alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["FLAT TIMING", f"{'session':10} {'check':6} {'wns_ps':>9} {'tns_ns':>9} {'ends':>6}  "
             f"{'worst slice ends':24} {'worst into':24} {'worst out of':24} {'loaded_unannotated':>18} "
             f"{'wall_s':>6} {'peak_gb':>7}  result"]
    for item in args.session:
        name, log = item.split("=", 1)
        whole, worst, result, loaded, inputs = read_session(log)
        wall, peak = read_usage(log + ".time")
        for check in ("setup", "hold"):
            wns, tns, ends = whole.get(check, ("-", "-", "-"))
            parts = [" ".join(worst[(check, part)]) if (check, part) in worst else "-"
                     for part in ("inside", "into", "out")]
            lines.append(f"{name:10} {check:6} {wns:>9} {tns:>9} {ends:>6}  {parts[0]:24} {parts[1]:24} "
                         f"{parts[2]:24} {loaded:>18} {wall:>6} {peak:>7}  {result[0]}")
        lines += [f"{'':10} {line}" for line in inputs]
        if result[0] == "FAIL":
            lines.append(f"{'':10} {result[1].strip()}")

    lines += ["", "EACH LEVEL ALONE (the level's own slack report, constraints without a mode, slack in ps)"]
    for item in args.level:
        name, report = item.split("=", 1)
        if Path(report).exists():
            lines.append(f"{name:10} {report}")
            lines += [f"{'':10} {line}" for line in Path(report).read_text().splitlines() if line.strip()]
        else:
            lines.append(f"{name:10} no report at {report}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
