#!/usr/bin/env python3
"""Frozen-table exceptions of an ECO level"""

import argparse
import json
import re
import sys

BEGIN = "# Begin frozen exceptions, written by scripts/eco/frozen_except.py"
END = "# End frozen exceptions"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FILL_MASTERS = ("FILLER", "DECAP")


def read_components(path):
    """Return name: (master, x, y, orientation) of every placed cell but fill, with DEF escapes removed."""
    cells = {}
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
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master.startswith(FILL_MASTERS):
                continue
            cells[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if not cells:
        sys.exit(f"frozen_except: FAIL no placed cells read from {path}")
    return cells


def toml_list(names, indent="  "):
    return "\n".join(f'{indent}"{name}",' for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="patch.json of the ECO's patch finder")
    parser.add_argument("--toml", required=True, help="sign-off configuration to write the block into")
    args = parser.parse_args()

    # Compare the two placements
    print(f"frozen_except: reading {args.start} and {args.final}")
    start = read_components(args.start)
    final = read_components(args.final)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])
    resized_moved = [name for name in moved if start[name][0] != final[name][0]]
    other_moved = [name for name in moved if start[name][0] == final[name][0]]

    # Take the added flip-flops from the patch
    with open(args.patch) as handle:
        patch = json.load(handle)
    added_flops = sorted(register["name"] for register in patch["added_registers"])
    missing = [name for name in added_flops if name not in final]
    if missing:
        sys.exit(f"frozen_except: FAIL added flip-flops not in the final layout: {', '.join(missing)}")
    if other_moved:
        sys.exit(f"frozen_except: FAIL {len(other_moved)} unchanged cells moved: {', '.join(other_moved[:10])}")

    # Write the block, one group per reason
    block = [BEGIN, "except = ["]
    block.append(f"  # {len(removed)} gates and repair buffers of the replaced cones, left without loads by the patch")
    block.append(toml_list(removed))
    if resized_moved:
        block.append(f"  # {len(resized_moved)} {'cell' if len(resized_moved) == 1 else 'cells'} resized by the repair of the"
                     " touched paths and shifted by the")
        block.append("  # legalizer to fit the new width")
        block.append(toml_list(resized_moved))
    block.append(f"  # {len(added_flops)} flip-flops added by the patch as new sinks of the clock tree")
    block.append(toml_list(added_flops))
    block.append("]")
    block.append(END)

    with open(args.toml) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: FAIL {args.toml} has no block markers")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(args.toml, "w") as handle:
        handle.write(head + "\n".join(block) + tail)
    print(f"frozen_except: {len(removed)} removed, {len(resized_moved)} resized and moved, "
          f"{len(added_flops)} added flip-flops written to {args.toml}")


if __name__ == "__main__":
    main()
