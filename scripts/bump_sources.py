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

    # Centre the bump rows on the die
    rows = int((height - 2 * args.edge) // args.pitch) + 1
    first_row = (height - (rows - 1) * args.pitch) / 2
    row_y = [first_row + row * args.pitch for row in range(rows)]

    # Place each rail's bumps on every strap one bump pitch apart, from the first strap inside the edge
    offsets = [step * args.step for step in range(-int(args.pad / 2 / args.step), int(args.pad / 2 / args.step) + 1)]
    lines = []
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources: no {args.layer} stripes on {net}")
        inside = [x for x in straps[net] if args.edge <= x <= width - args.edge]
        columns = [inside[0]]
        for x in inside[1:]:
            if abs(x - columns[-1] - args.pitch) < 0.01:
                columns.append(x)
        points = [f'["{args.layer}", {x:.3f}, {y + dy:.3f}]' for y in row_y for x in columns for dy in offsets]
        print(f"bump_sources: {net}: {len(columns)} columns x {rows} rows of bumps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            lines.append("  " + ", ".join(points[start:start + 6]) + ",")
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
