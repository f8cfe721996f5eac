#!/usr/bin/env python3
"""Hand-off LEF of the block"""

import argparse
import re
import sys

from check_abstract import ParseError, beside, clip, edge_of, grow, overlaps, read_def, read_tech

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


def lef_pins(text):
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        layers = re.findall(r"LAYER (\S+) ;", body)
        boxes = [tuple(float(value) for value in box.split()) for box in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", body)]
        found[name] = (layers, boxes)
    return found


def cut_back(rule):
    """Clearance beside and behind a pin. Behind the pin's inner end the router keeps from an obstruction
    the spacing of a wide shape, since the technology LEF has USEMINSPACING OBS OFF, and that spacing also
    covers the end-of-line and keep-out distances."""
    return rule["spacing"], max(rule["wide_spacing"], rule["end_to_end"], rule["keepout"])


def depth_of(box, edge, die):
    """How far a box reaches into the die from an edge"""
    return {"west": box[2] - die[0], "east": die[2] - box[0], "south": box[3] - die[1], "north": die[3] - box[1]}[edge]


def start_of(box, edge, die):
    """How far into the die from an edge a box begins"""
    return {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}[edge]


def shorten(box, edge, die, depth):
    """A box cut off at a depth from an edge"""
    x0, y0, x1, y1 = box
    if edge == "west":
        x1 = min(x1, die[0] + depth)
    elif edge == "east":
        x0 = max(x0, die[2] - depth)
    elif edge == "south":
        y1 = min(y1, die[1] + depth)
    else:
        y0 = max(y0, die[3] - depth)
    return (x0, y0, x1, y1)


def pin_windows(pins, die, rules, wires, units):
    """Open area of the pins on their own layers, as {layer: [boxes]}, and notes on shortened sides.

    Between two pins of a group the obstruction left beside the windows is a strip narrower than the
    spacing table's wide width, so the layer's minimum spacing holds against it. Where the next pin is
    farther off, the obstruction beside the pin is wide, so that side opens to the wide spacing, short of
    any block wire of another net.
    """
    groups = {}
    for name, (net, layer, box) in sorted(pins.items()):
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {name} does not touch the die edge")
        if layer not in rules or not rules[layer]["wide_width"]:
            fail(f"no spacing table for {layer} in the technology LEF")
        groups.setdefault((layer, edge), []).append((name, net, box))
    windows = {}
    notes = []
    for (layer, edge), members in sorted(groups.items()):
        rule = rules[layer]
        side, behind = cut_back(rule)
        along = (1, 3) if edge in ("west", "east") else (0, 2)
        members.sort(key=lambda member: member[2][along[0]])
        for index, (name, net, box) in enumerate(members):
            others = [(wire_net, wire) for wire_net, wire in wires[layer] if wire_net != net]
            window = grow(box, edge, die, side, behind)
            hit = next((wire_net for wire_net, wire in others if overlaps(window, wire)), None)
            if hit:
                fail(f"the window of {name} holds a wire of {hit}")
            windows.setdefault(layer, []).append(window)

            # Open a side to the wide spacing where no pin of the group stands close beside it
            gaps = (box[along[0]] - members[index - 1][2][along[1]] if index > 0 else None,
                    members[index + 1][2][along[0]] - box[along[1]] if index + 1 < len(members) else None)
            span = grow(box, edge, die, 0, behind)
            for (band, _), gap in zip(beside(span, edge, side, rule["wide_spacing"]), gaps):
                if gap is not None and gap - 2 * side < rule["wide_width"]:
                    continue
                band = clip(band, die)
                hits = [(start_of(wire, edge, die), wire_net) for wire_net, wire in others if overlaps(band, wire)]
                if hits:
                    depth, wire_net = min(hits)
                    if depth <= depth_of(box, edge, die):
                        notes.append(f"{name}: a wire of {wire_net} runs beside the pin, so that side keeps the "
                                     f"minimum spacing")
                        continue
                    band = shorten(band, edge, die, depth)
                    notes.append(f"{name}: one side opens only {microns(depth / units)} um into the die, up to a wire "
                                 f"of {wire_net}")
                windows[layer].append(band)
    return windows, notes


def slabs_less(die, windows):
    """The die less the windows as rectangles: the free spans of each vertical slab, each span joined with the
    same span of the slab before"""
    xs = sorted({die[0], die[2]} | {x for box in windows for x in (box[0], box[2])})
    boxes = []
    running = {}
    for x0, x1 in zip(xs, xs[1:]):
        covered = sorted((box[1], box[3]) for box in windows if box[0] <= x0 and box[2] >= x1)
        free, y = [], die[1]
        for low, high in covered:
            if low > y:
                free.append((y, low))
            y = max(y, high)
        if y < die[3]:
            free.append((y, die[3]))
        for span in free:
            if span in running and boxes[running[span]][2] == x0:
                low, high = span
                boxes[running[span]] = (boxes[running[span]][0], low, x1, high)
            else:
                running[span] = len(boxes)
                boxes.append((x0, span[0], x1, span[1]))
    return boxes


def subtract(die, windows):
    """The die less the windows in vertical or horizontal slabs, whichever takes fewer rectangles"""
    def turn(box):
        return (box[1], box[0], box[3], box[2])
    vertical = slabs_less(die, windows)
    horizontal = [turn(box) for box in slabs_less(turn(die), [turn(box) for box in windows])]
    return min(vertical, horizontal, key=len)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--occupied", required=True, help="writer's abstract with whole-die blocks")
    parser.add_argument("--grid", required=True, help="power grid shapes on M8, V8 and M9")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the pins and the wires near them")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the spacing around the pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.occupied) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not units or not obs:
        fail(f"{args.occupied} lacks SIZE, UNITS or OBS")
    units = int(units.group(1))
    die = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    grid = read_grid(args.grid, units)

    # Check the signal pins against the final DEF
    print(f"abstract_lef: reading pins of {args.def_path}", flush=True)
    try:
        rules, widths, vias = read_tech(args.tech_lef, units)
        def_units, def_die, def_pins, _ = read_def(args.def_path, vias, widths, pins_only=True)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the pins: {error}")
    if def_units != units or def_die != die:
        fail(f"the DEF's die {def_die} at {def_units} units a micron differs from the writer's {die} at {units}")
    written = lef_pins(text)
    mismatches = []
    for name, (_, layer, box) in def_pins.items():
        box = tuple(value / units for value in box)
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
    for _, layer, _ in def_pins.values():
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

    # Pin windows, kept clear of the block's own wires of other nets on the pin layers
    pin_layers = sorted(layer_count)
    reach = [grow(box, edge_of(box, die), die, rules[layer]["wide_spacing"], cut_back(rules[layer])[1])
             for _, layer, box in def_pins.values() if layer in rules and edge_of(box, die)]
    print(f"abstract_lef: reading the wires on {', '.join(pin_layers)} near the pins", flush=True)
    try:
        _, _, _, wires = read_def(args.def_path, vias, widths, pin_layers, reach)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the wires: {error}")
    windows, notes = pin_windows(def_pins, die, rules, wires, units)
    for note in notes:
        print(f"abstract_lef: {note}", flush=True)
    for layer in pin_layers:
        side, behind = cut_back(rules[layer])
        print(f"abstract_lef: {layer} cut back around {layer_count[layer]} pins by {microns(side / units)} um beside "
              f"and {microns(behind / units)} um behind each, {microns(rules[layer]['wide_spacing'] / units)} um "
              f"beside the outer pins of a group", flush=True)

    # Obstructions: M1 to M7 and their cuts over the die less the pin windows, the grid as drawn on M8, V8 and M9.
    # The windows stay on the pin layer alone. The block's own wires of other nets cross over and under the
    # pins on the next layers (M3 and M5 at the west and east pins, M4 and M6 at the south ones), so a chip
    # wire reaches each pin in its own layer from outside the die, and never by a via.
    blocks = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        if not re.search(rf"^\s*LAYER {layer} ;", obs.group(1), re.M):
            fail(f"the writer left {layer} unblocked")
    for layer in [name for pair in zip(SIGNAL_LAYERS, SIGNAL_CUTS) for name in pair]:
        blocks.append(f"    LAYER {layer} ;")
        blocks += [rect_line(tuple(value / units for value in box), "      ")
                   for box in subtract(die, windows.get(layer, []))]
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
    opened = ", ".join(f"{layer} ({layer_count[layer]} pins)" for layer in pin_layers)
    print(f"abstract_lef: wrote {args.out}: VDD and VSS on M9 ({counts['M9']} straps), blocks on M1 to M7 and V1 to V7 "
          f"less the pin windows on {opened}, grid shapes on M8 ({counts['M8']}), V8 ({counts['V8']}) and M9",
          flush=True)


if __name__ == "__main__":
    main()
