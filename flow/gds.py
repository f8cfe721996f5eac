#!/usr/bin/env python3
"""GDS merge"""

import argparse
import fnmatch
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed design with the platform's layer map, with every LEF given by path
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = float(ElementTree.parse(args.lyt).getroot().findtext("dbu"))
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the cells that the LEF views drew, keeping the vias, so the cell layouts replace them
    cells = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    for cell in cells:
        if not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Copy the top cell's tree alone into the output
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Every cell must have a layout, except those allowed to stay empty
    empty = []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            print(f"gds: {cell.name} stays empty")
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    merged.write(args.out)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
