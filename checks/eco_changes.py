import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", nargs=2, required=True, metavar=("BASE_DEF", "ECO_DEF"))
parser.add_argument("--slice", nargs=2, required=True, metavar=("BASE_DEF", "ECO_DEF"))
parser.add_argument("--clocks", nargs=2, required=True, metavar=("BASE", "ECO"))
parser.add_argument("--top-limit", type=float, default=12.0, help="percent of the top's instances added or moved")
parser.add_argument("--slice-limit", type=float, default=1.0, help="percent of a slice's instances changed")
parser.add_argument("--slice-master", default="harq_slice")
parser.add_argument("--output", required=True)
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPACER = re.compile(r"^FILLER")


# COMPONENTS OF A DEF
def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match and not SPACER.match(match.group(2)):
                name, master, status, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    if not found:
        sys.exit(f"no placed components read from {path}")
    return found


def compare(base, eco):
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    common = [name for name in eco if name in base]
    resized = [name for name in common if base[name][0] != eco[name][0]]
    moved = [name for name in common if base[name][1:] != eco[name][1:]]
    return added, removed, resized, moved


lines = []
failed = False


def say(text):
    lines.append(text)


# INSTANCES BY LEVEL
say("level       base    added  removed  resized    moved  added+moved  limit")
levels = {}
for level, (base_path, eco_path) in (("harq_top", args.top), ("harq_slice", args.slice)):
    base = components(base_path)
    eco = components(eco_path)
    added, removed, resized, moved = compare(base, eco)
    levels[level] = (base, eco)
    share = 100.0 * (len(added) + len(moved)) / len(base)
    if level == "harq_top":
        limit = args.top_limit
        within = share <= limit
    else:
        changed = set(added) | set(removed) | set(resized) | set(moved)
        share = 100.0 * len(changed) / len(base)
        limit = args.slice_limit
        within = share <= limit and not removed and not moved
    failed |= not within
    say(f"{level:<10} {len(base):>6} {len(added):>8} {len(removed):>8} {len(resized):>8} {len(moved):>8}"
        f"  {share:>10.2f}%  {limit:.0f}%  {'PASS' if within else 'FAIL'}")

# ONE SLICE MASTER
top_eco = levels["harq_top"][1]
masters = sorted({master for name, (master, *place) in top_eco.items() if name.startswith("u_slice")})
one_master = masters == [args.slice_master]
failed |= not one_master
say(f"slice masters in the revision: {', '.join(masters) or 'none'}  {'PASS' if one_master else 'FAIL'}")


# CLOCK CELLS AND INSERTION DELAY
def clock_report(path):
    cells = {}
    sinks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                cells[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
            elif words and words[0] == "sink":
                sinks[words[1]] = float(words[2])
    if not cells or not sinks:
        sys.exit(f"no clock cells or sinks read from {path}")
    return cells, sinks


base_cells, base_sinks = clock_report(args.clocks[0])
eco_cells, eco_sinks = clock_report(args.clocks[1])
added, removed, resized, moved = compare(base_cells, eco_cells)
same_cells = not (added or removed or resized or moved)
failed |= not same_cells
say("")
say(f"clock cells: base {len(base_cells)}, revision {len(eco_cells)}; added {len(added)}, removed {len(removed)},"
    f" other master {len(resized)}, moved {len(moved)}  {'PASS' if same_cells else 'FAIL'}")
for name in (added + removed + resized + moved)[:20]:
    say(f"  {name}: {base_cells.get(name)} -> {eco_cells.get(name)}")
base_masters = sorted(set(cell[0] for cell in base_cells.values()))
say(f"clock cell masters: {' '.join(base_masters)}")
same_sinks = set(base_sinks) == set(eco_sinks)
failed |= not same_sinks
say(f"clock sinks: base {len(base_sinks)}, revision {len(eco_sinks)}  {'PASS' if same_sinks else 'FAIL'}")
say("")
say("insertion delay at SS (ps)  minimum  maximum     mean   spread")
for label, sinks in (("base", base_sinks), ("revision", eco_sinks)):
    values = list(sinks.values())
    say(f"{label:<26} {min(values):>8.1f} {max(values):>8.1f} {statistics.mean(values):>8.1f} {max(values) - min(values):>8.1f}")
shifts = [eco_sinks[name] - base_sinks[name] for name in base_sinks if name in eco_sinks]
if shifts:
    say(f"{'change at each sink':<26} {min(shifts):>8.1f} {max(shifts):>8.1f} {statistics.mean(shifts):>8.1f}")

say("")
say("ECO-CHANGES " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
with open(args.output, "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(1 if failed else 0)
