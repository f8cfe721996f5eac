#!/usr/bin/env python3
"""Hand-off LEF of the block"""

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SIGNAL_CUTS = [f"V{n}" for n in range(1, 8)]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"abstract_lef: FAIL {message}", flush=True)
    sys.exit(1)


def microns(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return indent + "RECT " + " ".join(microns(value) for value in box) + " ;"


def read_grid(path, units):
    shapes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6:
                fail(f"{path} line {number} is not 'net layer x0 y0 x1 y1'")
            net, layer = words[:2]
            box = tuple(int(value) / units for value in words[2:])
            shapes.setdefault((net, layer), []).append(box)
    for net in SUPPLY_USE:
        for layer in ("M8", "V8", "M9"):
            if not shapes.get((net, layer)):
                fail(f"no {layer} shapes of {net} in {path}")
    return shapes


def read_def_pins(path):
    """Signal pins of the final DEF as {name: (layer, box in microns)}"""
    pins = {}
    units = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("PINS"):
                break
        else:
            fail(f"no PINS section in {path}")
        if not units:
            fail(f"no units in {path}")
        name = None
        for line in lines:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                signal = "USE SIGNAL" in line or "USE" not in line
                layer = box = None
            elif words[:2] == ["+", "LAYER"] and signal:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                layer, box = words[2], numbers[:4]
            elif words[:1] == ["+"] and words[1] in ("PLACED", "FIXED") and signal:
                x, y, orient = int(words[3]), int(words[4]), words[6]
                if orient != "N":
                    fail(f"pin {name} has orientation {orient}, which this script does not turn")
                pins[name] = (layer, tuple((value + offset) / units for value, offset in zip(box, (x, y, x, y))))
    return pins, units


def lef_pins(text):
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        layers = re.findall(r"LAYER (\S+) ;", body)
        boxes = [tuple(float(value) for value in box.split()) for box in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", body)]
        found[name] = (layers, boxes)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--occupied", required=True, help="writer's abstract with whole-die blocks")
    parser.add_argument("--grid", required=True, help="power grid shapes on M8, V8 and M9")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.occupied) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not units or not obs:
        fail(f"{args.occupied} lacks SIZE, UNITS or OBS")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    grid = read_grid(args.grid, int(units.group(1)))

    # Check the signal pins against the final DEF
    print(f"abstract_lef: reading pins of {args.def_path}", flush=True)
    def_pins, _ = read_def_pins(args.def_path)
    written = lef_pins(text)
    mismatches = []
    for name, (layer, box) in def_pins.items():
        if name not in written:
            mismatches.append(f"{name} missing")
            continue
        layers, boxes = written[name]
        if layers != [layer] or len(boxes) != 1 or any(abs(a - b) > 1e-4 for a, b in zip(boxes[0], box)):
            mismatches.append(f"{name} is {layers} {boxes}, the DEF has {layer} {box}")
    extra = set(written) - set(def_pins) - set(SUPPLY_USE)
    mismatches.extend(f"{name} is not a signal pin of the DEF" for name in sorted(extra))
    if mismatches:
        for line in mismatches[:10]:
            print(f"abstract_lef: {line}")
        fail(f"{len(mismatches)} signal pins differ from the DEF")
    layer_count = {}
    for layer, _ in def_pins.values():
        layer_count[layer] = layer_count.get(layer, 0) + 1
    print(f"abstract_lef: {len(def_pins)} signal pins as in the DEF ({layer_count})", flush=True)

    # Supply pins: each net's M9 straps, where the chip grid lands
    for net in SUPPLY_USE:
        text = re.sub(rf"^  PIN {net}\n.*?^  END {net}\n", "", text, flags=re.S | re.M)
    supply = []
    for net, use in SUPPLY_USE.items():
        supply += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        supply += [rect_line(box, "        ") for box in sorted(grid[(net, "M9")])]
        supply += ["    END", f"  END {net}"]

    # Obstructions: whole die on M1 to M7 and their cuts, the grid as drawn on M8, V8 and M9
    blocks = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        if not re.search(rf"^\s*LAYER {layer} ;", obs.group(1), re.M):
            fail(f"the writer left {layer} unblocked")
    for layer in [name for pair in zip(SIGNAL_LAYERS, SIGNAL_CUTS) for name in pair]:
        blocks += [f"    LAYER {layer} ;", rect_line(die, "      ")]
    for layer in ("M8", "V8", "M9"):
        blocks.append(f"    LAYER {layer} ;")
        boxes = sorted(set(box for net in SUPPLY_USE for box in grid[(net, layer)]))
        blocks += [rect_line(box, "      ") for box in boxes]
    blocks.append("  END")

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    head, tail = text[:obs.start()], text[obs.end():]
    with open(args.out, "w") as handle:
        handle.write(head + "\n".join(supply + blocks) + "\n" + tail)
    counts = {layer: sum(len(grid[(net, layer)]) for net in SUPPLY_USE) for layer in ("M8", "V8", "M9")}
    print(f"abstract_lef: wrote {args.out}: VDD and VSS on M9 ({counts['M9']} straps), blocks on M1 to M7 and V1 to V7, "
          f"grid shapes on M8 ({counts['M8']}), V8 ({counts['V8']}) and M9", flush=True)


if __name__ == "__main__":
    main()
