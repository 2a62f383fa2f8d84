#!/usr/bin/env python3

import argparse
import re
import sys

BEGIN = "# BEGIN BUMPS"
END = "# END BUMPS"

# Pad edge and feed points along the strap under each pad
PAD_NM = 16000
POINTS_PER_PAD = 4


def to_nm(value):
    return round(float(value) * 1000)


def tcl_settings(path):
    settings = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def stripe_options(path, layer, settings):
    with open(path) as script:
        text = script.read()
    match = re.search(rf"^add_pdn_stripe -grid core -layer {layer} (.*)$", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no core stripe on {layer}")
    words = match.group(1).split()
    options = {}
    for name, value in zip(words[0::2], words[1::2]):
        if value.startswith("$"):
            value = settings[value[1:]]
        options[name.lstrip("-")] = to_nm(value)
    return options


def net_order(path):
    with open(path) as script:
        text = script.read()
    domain = re.search(r"^set_voltage_domain .*-power (\S+) -ground (\S+)", text, re.MULTILINE)
    grid = re.search(r"^define_pdn_grid -name core (.*)$", text, re.MULTILINE)
    if not domain or not grid:
        raise ValueError(f"{path}: no core voltage domain or grid")
    power, ground = domain.groups()

    # pdngen places the ground strap of each pair first unless told otherwise.
    starts = re.search(r"-starts_with (\w+)", grid.group(1))
    if starts and starts.group(1) == "POWER":
        return power, ground, [power, ground]
    return power, ground, [ground, power]


# Strap centres of each pair, placed as pdngen does from the core edge
def strap_pairs(options, nets, low, high):
    pairs = []
    step = options["width"] + options["spacing"]
    position = low + options["offset"]
    while position <= high:
        centres = {}
        for index, net in enumerate(nets):
            centre = position + index * step
            if centre > high or centre - options["width"] // 2 >= high:
                return pairs
            centres[net] = centre
        pairs.append(centres)
        position += options["pitch"]
    return pairs


def midpoint(pair):
    return sum(pair.values()) // len(pair)


def microns(nm):
    return f"{nm / 1000:.3f}"


def bump_block(settings_path, grid_path):
    settings = tcl_settings(settings_path)
    margin = to_nm(settings["core_margin"])
    core = (margin, margin, to_nm(settings["die_width"]) - margin, to_nm(settings["die_height"]) - margin)
    power, ground, nets = net_order(grid_path)

    # M9 runs north-south and M8 east-west in the kit.
    m9 = stripe_options(grid_path, "M9", settings)
    m8 = stripe_options(grid_path, "M8", settings)
    # The bumps stand on every n-th pair, where n is the bump pitch over the mesh pitch.
    pitch = to_nm(settings["bump_pitch"])
    strides = []
    for options in (m9, m8):
        if pitch % options["pitch"]:
            raise ValueError(f"bump pitch {microns(pitch)} um is not a multiple of the mesh pitch {microns(options['pitch'])} um")
        strides.append(pitch // options["pitch"])
    shift = to_nm(settings.get("bump_offset_y", "0"))
    if shift % m8["pitch"]:
        raise ValueError(f"bump row offset {microns(shift)} um is not a multiple of the mesh pitch {microns(m8['pitch'])} um")
    columns = strap_pairs(m9, nets, core[0], core[2])[::strides[0]]
    rows = strap_pairs(m8, nets, core[1], core[3])[shift // m8["pitch"]::strides[1]]

    # SITES
    # One site at each crossing of an M9 pair and an M8 pair, the nets in a
    # checkerboard. The pad is centred between the two straps of the pair and
    # covers both; the model feeds only the strap of the bump's own net.
    segment = PAD_NM // POINTS_PER_PAD
    sources = {power: [], ground: []}
    for row_index, row in enumerate(rows):
        y = midpoint(row)
        if y - PAD_NM // 2 < core[1] or y + PAD_NM // 2 > core[3]:
            raise ValueError(f"pad at y = {microns(y)} um leaves the core")
        for column_index, column in enumerate(columns):
            if midpoint(column) - PAD_NM // 2 < core[0] or midpoint(column) + PAD_NM // 2 > core[2]:
                raise ValueError(f"pad at x = {microns(midpoint(column))} um leaves the core")
            net = power if (row_index + column_index) % 2 == 0 else ground
            x = column[net]
            points = [y - PAD_NM // 2 + segment // 2 + index * segment for index in range(POINTS_PER_PAD)]
            sources[net].append(", ".join(f'["M9", {microns(x)}, {microns(point)}]' for point in points))

    lines = [
        f"{BEGIN}: written by flow/bumps.py from the mesh settings; make bumps rewrites it",
        f"# {len(rows)} rows of {len(columns)} bumps at {pitch / 1000:g} um, "
        f"{len(sources[power])} {power} and {len(sources[ground])} {ground}, "
        f"{PAD_NM / 1000:g} um pads with {POINTS_PER_PAD} feed points on the strap",
    ]
    for net in (power, ground):
        lines.append(f"sources.{net} = [")
        lines += [f"  {pad}," for pad in sources[net]]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="the top's flow settings")
    parser.add_argument("--grid", required=True, help="the top's power grid script")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    args = parser.parse_args()

    block = bump_block(args.settings, args.grid)
    with open(args.config) as config:
        text = config.read()
    match = re.search(rf"^{BEGIN}.*?^{END}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"bumps: {args.config} has no {BEGIN} ... {END} block")
    if match.group(0) == block:
        print(f"bumps: {args.config} is up to date")
        return

    # A block that differs is rewritten, and the target fails until the new text is committed.
    with open(args.config, "w") as config:
        config.write(text[:match.start()] + block + text[match.end():])
    sys.exit(f"bumps: {args.config} differed from the generated block and was rewritten")


if __name__ == "__main__":
    main()
