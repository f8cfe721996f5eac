#!/usr/bin/env python3
"""Bump feed points for the IR-drop analysis"""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return the centre x of each vertical stripe on the layer, by supply net, and the die size."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        centres = set()
        pattern = layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for match in re.finditer(pattern, block):
            x_start, x_end = match.group(2), match.group(4)
            # Keep vertical stripes, whose end point repeats the start's x
            if x_end == "*" or x_end == x_start:
                centres.add(int(x_start) / units)
        straps[net] = sorted(centres)
    return straps, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("toml_path")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=1.6)
    parser.add_argument("--edge", type=float, default=10.0)
    args = parser.parse_args()

    straps, width, height = read_straps(args.def_path, args.layer)
    print(f"bump_sources: die {width} x {height} um")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources: no {args.layer} stripes on {net}")

    # Centre the bump rows on the die
    rows = int((height - 2 * args.edge - args.pad) // args.pitch) + 1
    first_row = (height - (rows - 1) * args.pitch) / 2
    row_y = [first_row + row * args.pitch for row in range(rows)]

    # Put each column midway between a VDD and a VSS strap, so that every pad lies over one strap of each rail
    midpoints = sorted((a + b) / 2 for a in straps["VDD"] for b in straps["VSS"] if abs(a - b) < args.pad)
    half = args.pad / 2
    usable = [x for x in midpoints if x - half >= args.edge / 2 and x + half <= width - args.edge / 2]
    if not usable:
        sys.exit("bump_sources: no strap pair lies under a pad")
    count = int((usable[-1] - usable[0]) // args.pitch) + 1
    start = usable[0] + ((usable[-1] - usable[0]) - (count - 1) * args.pitch) / 2
    column_x = []
    for column in range(count):
        target = start + column * args.pitch
        nearest = min(usable, key=lambda x: abs(x - target))
        column_x.append(nearest)
    for left, right in zip(column_x, column_x[1:]):
        if right - left < args.pitch - 0.01:
            sys.exit(f"bump_sources: columns at {left} and {right} are closer than the pitch")
    print(f"bump_sources: {count} columns x {rows} rows of sites, pitch {args.pitch} um, "
          f"pad {args.pad} um, {args.pitch - args.pad:.1f} um between pads")

    # Give the sites to the rails as a checkerboard; each bump feeds its rail's strap along the pad
    offsets = [step * args.step for step in range(-int(half / args.step), int(half / args.step) + 1)]
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row, y in enumerate(row_y):
        for column, x in enumerate(column_x):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap - x) <= half]
            if len(under) != 1:
                sys.exit(f"bump_sources: {net} bump at ({x:.3f}, {y:.3f}) lies over {len(under)} {net} straps")
            bumps[net] += 1
            points[net].extend(f'["{args.layer}", {under[0]:.3f}, {y + dy:.3f}]' for dy in offsets)

    lines = []
    for net in ("VDD", "VSS"):
        print(f"bump_sources: {net}: {bumps[net]} bumps, {len(points[net])} points")
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points[net]), 6):
            lines.append("  " + ", ".join(points[net][first:first + 6]) + ",")
        lines.append("]")

    # Replace the block between the markers
    begin = "# Begin bump feed points, written by scripts/bump_sources.py"
    end = "# End bump feed points"
    config = open(args.toml_path).read()
    if begin not in config or end not in config:
        sys.exit(f"bump_sources: markers not found in {args.toml_path}")
    head = config[:config.index(begin) + len(begin)]
    tail = config[config.index(end):]
    open(args.toml_path, "w").write(head + "\n" + "\n".join(lines) + "\n" + tail)
    print(f"bump_sources: wrote {args.toml_path}")


if __name__ == "__main__":
    main()
