#!/usr/bin/env python3
"""Moved cell in a copy of a GDS, for the mask comparison self-test"""

import argparse
import fnmatch
import sys

import klayout.db as db

PHYSICAL_ONLY = ("FILLER*", "TAPCELL*", "DECAP*")


def say(message):
    print(f"move_cell: {message}", flush=True)


def instance_name(layout, instance):
    if not instance.has_prop_id():
        return None
    for key, value in layout.properties(instance.prop_id):
        if key == 1:
            return str(value)
    return None


def pick(layout, top, wanted, pattern):
    for instance in top.each_inst():
        name = instance_name(layout, instance)
        if name is None:
            continue
        if wanted is not None:
            if name == wanted:
                return instance, name
            continue
        cell = instance.cell.name
        if fnmatch.fnmatch(cell, pattern) and not any(fnmatch.fnmatch(cell, skip) for skip in PHYSICAL_ONLY):
            return instance, name
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--instance", help="instance name; default is the first logic cell of the top cell")
    parser.add_argument("--cell", default="*", help="cell name pattern for the default choice")
    parser.add_argument("--dx", type=float, default=0.054, help="offset in um")
    parser.add_argument("--dy", type=float, default=0.0, help="offset in um")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say(f"FAIL cannot read {args.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"FAIL {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # Find the instance
    instance, name = pick(layout, top, args.instance, args.cell)
    if instance is None:
        say(f"FAIL no instance {args.instance or args.cell} with a name in {top.name}")
        return 1

    # Move it by whole database units
    dx = round(args.dx / layout.dbu)
    dy = round(args.dy / layout.dbu)
    if abs(dx * layout.dbu - args.dx) > 1e-9 or abs(dy * layout.dbu - args.dy) > 1e-9:
        say(f"FAIL offset {args.dx},{args.dy} um is not a multiple of the database unit {layout.dbu} um")
        return 1
    before = instance.dcplx_trans
    instance.transform(db.Trans(dx, dy))
    say(f"moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")

    # Write the copy
    layout.write(args.out)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
