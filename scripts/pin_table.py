#!/usr/bin/env python3
"""Table of a layout's signal pins (name, layer, shape corners, status), from the PINS section of its DEF.

Usage: pin_table.py LAYOUT.def TABLE.tsv [LABEL], where LABEL names the layout in the table's header."""

import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    source, target = sys.argv[1:3]
    label = sys.argv[3] if len(sys.argv) > 3 else source
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    rows = []
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        shape = SHAPE.search(body)
        if not shape:
            sys.exit(f"pin_table: no placed shape for {name} in {source}")
        layer, x0, y0, x1, y1, status, x, y, orient = shape.groups()
        if orient != "N":
            sys.exit(f"pin_table: {name} has orientation {orient}, which the table does not carry")
        box = [(int(x) + int(x0)) / units, (int(y) + int(y0)) / units, (int(x) + int(x1)) / units,
               (int(y) + int(y1)) / units]
        rows.append("\t".join([name, layer] + [f"{value:.3f}" for value in box] + [status]))
    if not rows:
        sys.exit(f"pin_table: no signal pins in {source}")
    with open(target, "w") as out:
        out.write(f"# Signal pins frozen at RTL freeze, written by scripts/pin_table.py from {label}\n")
        out.write("# name\tlayer\tx_low_um\ty_low_um\tx_high_um\ty_high_um\tstatus\n")
        out.write("\n".join(rows) + "\n")
    print(f"pin_table: {len(rows)} signal pins written to {target}")


if __name__ == "__main__":
    main()
