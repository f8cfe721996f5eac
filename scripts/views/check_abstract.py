#!/usr/bin/env python3
"""Pin access check of the abstract LEF"""

import argparse
import re
import sys

BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 8)]
ORIENTATIONS = {"N"}
CELL = 1000


class ParseError(Exception):
    pass


def say(message):
    print(f"check_abstract: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    """Area covered by a set of rectangles"""
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (x1 - x0)
    return area


def read_tech(path, units):
    """Spacing rules and widths of the routing layers and the fixed vias of the technology LEF"""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    rules = {}
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if width:
            widths[name] = round(float(width.group(1)) * units)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+((?:WIDTH[\d.\s]+)+);", body)
        if not spacing or not table:
            continue
        rows = [[float(value) for value in row.split()] for row in re.findall(r"WIDTH([\d.\s]+)", table.group(1))]
        wide_rows = [row for row in rows if row[0] > 0]
        end_to_end = re.search(r"ENDTOEND ([\d.]+)", body)
        keepout = re.search(r"EOLKEEPOUT [\d.]+ EXTENSION [\d.]+ [\d.]+ ([\d.]+)", body)
        rules[name] = {
            "width": widths.get(name),
            "spacing": round(float(spacing.group(1)) * units),
            "wide_spacing": round(max(max(row[1:]) for row in rows) * units),
            "wide_width": round(min(row[0] for row in wide_rows) * units) if wide_rows else None,
            "end_to_end": round(float(end_to_end.group(1)) * units) if end_to_end else 0,
            "keepout": round(float(keepout.group(1)) * units) if keepout else 0,
        }
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[-\d.\s]+;)+)", body):
            for rect in re.findall(r"RECT([-\d.\s]+);", rects):
                shapes.append((layer, tuple(round(float(value) * units) for value in rect.split())))
        vias[name] = shapes
    return rules, widths, vias


def def_statements(handle, end):
    """Statements of a DEF section, each as its list of words, up to the END line"""
    words = []
    for line in handle:
        if line.startswith(end):
            if words:
                raise ParseError(f"statement cut off before {end}")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise ParseError(f"no {end}")


def generated_via(words):
    """Shapes of a DEF via given by a via rule"""
    values = {}
    index = 0
    while index < len(words):
        key = words[index]
        if key == "+":
            index += 1
            continue
        width = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4}.get(key)
        if width is None:
            raise ParseError(f"via word {key} is not handled")
        values[key] = words[index + 1:index + 1 + width]
        index += 1 + width
    bottom, cut, top = values["LAYERS"]
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values["ROWCOL"])
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", (0, 0)))
    offsets = [int(value) for value in values.get("OFFSET", (0, 0, 0, 0))]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                  (cut, 0, 0, 0, 0), (top, top_x, top_y, offsets[2], offsets[3])):
        box = (-half_x - grow_x + shift_x, -half_y - grow_y + shift_y, half_x + grow_x + shift_x, half_y + grow_y + shift_y)
        shapes.append((layer, tuple(int(round(value)) + origin for value, origin in
                                    zip(box, (origin_x, origin_y, origin_x, origin_y)))))
    return shapes


def route_shapes(words, vias, widths, net_widths, special, keep):
    """Shapes of one net's routing: yields (layer, box) for layers in keep"""
    index = 0
    layer = None
    width = 0
    points = []

    def segments():
        for (x0, y0, ext0), (x1, y1, ext1) in zip(points, points[1:]):
            half = width // 2
            end0 = (0 if special else half) if ext0 is None else ext0
            end1 = (0 if special else half) if ext1 is None else ext1
            if y0 == y1:
                (x0, end0), (x1, end1) = sorted(((x0, end0), (x1, end1)))
                yield (x0 - end0, y0 - half, x1 + end1, y0 + half)
            elif x0 == x1:
                (y0, end0), (y1, end1) = sorted(((y0, end0), (y1, end1)))
                yield (x0 - half, y0 - end0, x0 + half, y1 + end1)
            else:
                raise ParseError("diagonal wire")

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            if layer in keep:
                for box in segments():
                    yield layer, box
            layer = words[index + 1]
            index += 2
            points = []
            if special:
                width = int(words[index])
                index += 1
            else:
                width = net_widths.get(layer)
                if width is None:
                    raise ParseError(f"no width for {layer}")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"point ( {' '.join(values)} )")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) == 3 else None))
            index = close + 1
        elif word == "RECT":
            x, y = points[-1][:2]
            offsets = [int(value) for value in words[index + 2:index + 6]]
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise ParseError("RECT without its box")
            if layer in keep:
                yield layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            index += 7
        elif word in vias:
            x, y = points[-1][:2]
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] not in ORIENTATIONS:
                    raise ParseError(f"via {word} turned {words[index]}")
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < len(words) and words[index] == "DO":
                columns, rows, step_x, step_y = (int(words[index + i]) for i in (1, 3, 5, 6))
                index += 7
            for column in range(columns):
                for row in range(rows):
                    for via_layer, box in vias[word]:
                        if via_layer in keep:
                            dx, dy = x + column * step_x, y + row * step_y
                            yield via_layer, (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
        elif word == "TAPER":
            width = widths[layer]
            index += 1
        elif word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 2
        elif word in ("+", ";"):
            index += 1
        else:
            raise ParseError(f"routing word {word}")
    if layer in keep:
        for box in segments():
            yield layer, box


def read_def(path, tech_vias, widths=None, layers=(), near=(), pins_only=False):
    """Units, die, signal pins and, on the given layers, the routing shapes that overlap one of the boxes in
    near: (units, die, {name: (net, layer, box)}, {layer: [(net, box)]}) in database units from the die's
    corner"""
    keep = set(layers)
    cells = {}
    for box in near:
        for column in range(box[0] // CELL, box[2] // CELL + 1):
            for row in range(box[1] // CELL, box[3] // CELL + 1):
                cells.setdefault((column, row), []).append(box)
    reach = max((max(box[2] - box[0], box[3] - box[1]) for box in near), default=0)

    def is_near(box):
        if box[0] >= reach and box[1] >= reach and box[2] <= die_width - reach and box[3] <= die_height - reach:
            return False
        for column in range(max(box[0], 0) // CELL, min(box[2], die_width) // CELL + 1):
            for row in range(max(box[1], 0) // CELL, min(box[3], die_height) // CELL + 1):
                if any(overlaps(box, frame) for frame in cells.get((column, row), ())):
                    return True
        return False

    die = None
    pins = {}
    shapes = {layer: [] for layer in layers}
    vias = dict(tech_vias)
    widths = widths or {}
    rule_widths = {}
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ParseError("DIEAREA is not a rectangle")
                die = tuple(numbers)
                die_width, die_height = die[2] - die[0], die[3] - die[1]
            elif key == "VIAS":
                for words in def_statements(handle, "END VIAS"):
                    name = words[1]
                    if "RECT" in words or "POLYGON" in words:
                        if "POLYGON" in words:
                            raise ParseError(f"via {name} has a polygon")
                        vias[name] = [(words[index + 1], tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                                      for index, word in enumerate(words) if word == "RECT"]
                    else:
                        vias[name] = generated_via(words[2:-1])
            elif key == "NONDEFAULTRULES":
                for words in def_statements(handle, "END NONDEFAULTRULES"):
                    rule_widths[words[1]] = {words[index + 1]: int(words[index + 3])
                                             for index, word in enumerate(words) if word == "LAYER"}
            elif key == "PINS":
                for words in def_statements(handle, "END PINS"):
                    name, net = words[1], words[words.index("NET") + 1]
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    if use != "SIGNAL":
                        continue
                    if words.count("LAYER") != 1:
                        raise ParseError(f"pin {name} has {words.count('LAYER')} shapes")
                    at = words.index("LAYER")
                    layer = words[at + 1]
                    box = [int(words[at + offset]) for offset in (3, 4, 7, 8)]
                    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                    if not placed:
                        raise ParseError(f"pin {name} is not placed")
                    x, y, orientation = int(words[placed[0] + 2]), int(words[placed[0] + 3]), words[placed[0] + 5]
                    if orientation not in ORIENTATIONS:
                        raise ParseError(f"pin {name} turned {orientation}")
                    dx, dy = x - die[0], y - die[1]
                    pins[name] = (net, layer, (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))
            elif key in ("SPECIALNETS", "NETS") and pins_only:
                break
            elif key in ("SPECIALNETS", "NETS"):
                special = key == "SPECIALNETS"
                for words in def_statements(handle, f"END {key}"):
                    net = words[1]
                    ndr = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
                    if ndr and ndr not in rule_widths:
                        raise ParseError(f"net {net} has the unknown rule {ndr}")
                    net_widths = dict(widths, **rule_widths.get(ndr, {})) if ndr else widths
                    starts = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")
                              and words[index - 1] == "+"]
                    if not starts or not keep:
                        continue
                    for layer, box in route_shapes(words[starts[0]:], vias, widths, net_widths, special, keep):
                        box = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
                        if is_near(box):
                            shapes[layer].append((net, box))
            elif key == "END" and words[1:2] == ["DESIGN"]:
                break
    if not units or not die:
        raise ParseError("no UNITS or DIEAREA")
    if not pins:
        raise ParseError("no signal pins")
    return units, (0, 0, die[2] - die[0], die[3] - die[1]), pins, shapes


def read_lef(path, units):
    """Size, pins and obstructions of the abstract, in database units"""
    with open(path) as handle:
        text = handle.read()
    lef_units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not lef_units or not macro:
        raise ParseError("no UNITS or MACRO")
    if int(lef_units.group(1)) != units:
        raise ParseError(f"{lef_units.group(1)} units a micron, the DEF has {units}")

    def box_of(rect):
        values = rect.split()
        if len(values) != 4:
            raise ParseError(f"RECT {rect.strip()}")
        return tuple(round(float(value) * units) for value in values)

    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ParseError("no SIZE")
    die = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = match.groups()
        if re.search(r"USE (POWER|GROUND) ;", pin_body):
            continue
        if re.search(r"\b(POLYGON|VIA)\b", pin_body):
            raise ParseError(f"pin {name} has a polygon or via, which this check does not read")
        shapes = []
        layer = None
        for keyword, values in re.findall(r"\b(LAYER|RECT)\b([^;]*);", pin_body):
            if keyword == "LAYER":
                layer = values.split()[0]
            else:
                shapes.append((layer, box_of(values)))
        pins[name] = shapes
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocks = {}
    if obs:
        layer = None
        for statement in re.findall(r"[^;]*;", obs.group(1)):
            words = statement.split()
            if words[0] == "LAYER":
                if len(words) != 3:
                    raise ParseError(f"OBS '{statement.strip()}' is not handled")
                layer = words[1]
                blocks.setdefault(layer, [])
            elif words[0] == "RECT" and layer:
                blocks[layer].append(box_of(statement.strip()[4:-1]))
            else:
                raise ParseError(f"OBS '{statement.strip()}' is not handled")
    return die, pins, blocks


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return None


def grow(box, edge, die, side, behind):
    """A pin box grown along its edge by side and into the die by behind, from the die edge"""
    x0, y0, x1, y1 = box
    if edge in ("west", "east"):
        y0, y1 = y0 - side, y1 + side
        x0, x1 = (die[0], x1 + behind) if edge == "west" else (x0 - behind, die[2])
    else:
        x0, x1 = x0 - side, x1 + side
        y0, y1 = (die[1], y1 + behind) if edge == "south" else (y0 - behind, die[3])
    return clip((x0, y0, x1, y1), die)


def beside(box, edge, side, reach):
    """Bands on both sides of a pin, from side to reach off it, over the pin's own length, each with the
    index of its far boundary across"""
    x0, y0, x1, y1 = box
    if edge in ("west", "east"):
        return [((x0, y0 - reach, x1, y0 - side), 1), ((x0, y1 + side, x1, y1 + reach), 3)]
    return [((x0 - reach, y0, x0 - side, y1), 0), ((x1 + side, y0, x1 + reach, y1), 2)]


def narrow_only(band, far, blocks, wide_width):
    """True if every obstruction in a band beside a pin is a strip narrower than wide_width across, with open
    space between it and the band's far boundary"""
    across = (0, 2) if far in (0, 2) else (1, 3)
    spans = sorted((max(box[across[0]], band[across[0]]), min(box[across[1]], band[across[1]]))
                   for box in blocks if overlaps(box, band))
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return all(high - low < wide_width and band[far] not in (low, high) for low, high in merged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        say(f"reading {args.tech_lef}")
        with open(args.def_path) as handle:
            units = next((int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE")), None)
        if not units:
            raise ParseError(f"no UNITS in {args.def_path}")
        rules, widths, tech_vias = read_tech(args.tech_lef, units)
        say(f"reading {args.lef}")
        die, lef_pins, blocks = read_lef(args.lef, units)
        say(f"reading pins of {args.def_path}")
        _, def_die, def_pins, _ = read_def(args.def_path, tech_vias, widths, pins_only=True)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
    if def_die != die:
        fail(f"the LEF's size {die[2:]} differs from the DEF's die {def_die[2:]}")
    for layer in BLOCKED_LAYERS:
        if not blocks.get(layer):
            fail(f"no obstruction on {layer}")

    # Pins: each signal pin of the DEF on its own edge, layer and shape
    faults = []
    edges = {}
    for name, (net, layer, box) in sorted(def_pins.items()):
        edge = edge_of(box, die)
        if edge is None:
            faults.append(f"{name} is not on an edge in the DEF")
            continue
        edges[name] = edge
        if lef_pins.get(name) != [(layer, box)]:
            faults.append(f"{name} is {lef_pins.get(name, 'missing')} in the LEF, {layer} {box} on the {edge} edge in the DEF")
    faults += [f"{name} is in the LEF but not a signal pin of the DEF" for name in sorted(set(lef_pins) - set(def_pins))]
    count = {}
    for name, edge in edges.items():
        key = f"{edge} {def_pins[name][1]}"
        count[key] = count.get(key, 0) + 1
    say(f"{len(def_pins)} signal pins in the DEF: " + ", ".join(f"{key} {value}" for key, value in sorted(count.items())))
    for line in faults[:5]:
        say(line)
    pin_faults = len(faults)
    say(f"pins: {len(def_pins) - pin_faults} of {len(def_pins)} as in the DEF")

    # Windows: the pin, the layer's spacing beside it and the wide-shape spacing behind it, clear of obstruction.
    # Within the wide-shape spacing beside a pin only narrow strips may stand, since the router keeps that
    # spacing from a wide obstruction.
    for layer in {layer for _, layer, _ in def_pins.values()}:
        if layer not in rules or not rules[layer]["wide_width"]:
            fail(f"no spacing table for {layer} in {args.tech_lef}")
    allowances = {}
    obstructed = []
    crowded = []
    for name, edge in sorted(edges.items()):
        net, layer, box = def_pins[name]
        rule = rules[layer]
        behind = max(rule["wide_spacing"], rule["end_to_end"], rule["keepout"])
        window = grow(box, edge, die, rule["spacing"], behind)
        allowances[name] = grow(box, edge, die, rule["wide_spacing"], behind)
        if any(overlaps(window, block) for block in blocks.get(layer, [])):
            obstructed.append(name)
        elif not all(narrow_only(band, far, blocks.get(layer, []), rule["wide_width"])
                     for band, far in beside(box, edge, rule["spacing"], rule["wide_spacing"])):
            crowded.append(name)
    say(f"windows: {len(edges) - len(obstructed)} of {len(edges)} clear of obstruction, "
        f"{len(obstructed)} obstructed" + (f" (first {', '.join(obstructed[:3])})" if obstructed else ""))
    say(f"beside the pins: {len(edges) - len(obstructed) - len(crowded)} of {len(edges) - len(obstructed)} clear pins "
        f"with only narrow strips within the wide-shape spacing" + (f", not {', '.join(crowded[:3])}" if crowded else ""))

    # Blocked elsewhere: every open part of M1 to M7 and V1 to V7 lies next to a pin of that layer
    loose = []
    for layer in BLOCKED_LAYERS:
        near = [allowances[name] for name in allowances if def_pins[name][1] == layer]
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        if union_area([clip(box, die) for box in blocks[layer]] + near) != die_area:
            loose.append(layer)
    say(f"obstruction: M1 to M7 and V1 to V7 open only next to pins" if not loose
        else f"obstruction: open away from the pins on {', '.join(loose)}")

    # Block wires: no shape of another net in the open part of a pin layer
    pin_layers = sorted({layer for _, layer, _ in def_pins.values()})
    say(f"reading the routing of {args.def_path} on {', '.join(pin_layers)} near the pins")
    try:
        _, _, _, shapes = read_def(args.def_path, tech_vias, widths, pin_layers, list(allowances.values()))
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the routing: {error}")
    own = {}
    for name, (net, layer, box) in def_pins.items():
        own.setdefault((net, layer), []).append(allowances[name])
    intruders = []
    checked = 0
    for layer in pin_layers:
        for net, box in shapes[layer]:
            checked += 1
            box = clip(box, die)
            cover = [clip(block, box) for block in blocks.get(layer, []) if overlaps(block, box)]
            cover += [clip(allowance, box) for allowance in own.get((net, layer), []) if overlaps(allowance, box)]
            if union_area(cover) != (box[2] - box[0]) * (box[3] - box[1]):
                intruders.append(f"{net} {layer} {box}")
    say(f"block wires: {checked} shapes on {', '.join(pin_layers)} near the pins, {len(intruders)} of another net "
        f"in the open area" + (f" (first {intruders[0]})" if intruders else ""))

    # Verdict
    failures = []
    if pin_faults:
        failures.append(f"{pin_faults} pins differ from the DEF")
    if obstructed:
        failures.append(f"{len(obstructed)} of {len(edges)} pin windows obstructed")
    if crowded:
        failures.append(f"{len(crowded)} pins with wide obstruction beside them")
    if loose:
        failures.append(f"open away from the pins on {', '.join(loose)}")
    if intruders:
        failures.append(f"{len(intruders)} block wires of other nets in the open area")
    if failures:
        fail(", ".join(failures))
    say(f"PASS {len(def_pins)} signal pins as in the DEF, {len(edges)} windows clear, "
        f"M1 to M7 and V1 to V7 blocked elsewhere, no block wire of another net in the open area")


if __name__ == "__main__":
    main()
