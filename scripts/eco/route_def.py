#!/usr/bin/env python3
"""Held wires for a metal-only ECO route"""

import argparse
import re
import sys
import time

# Default wire width of each routing layer in DEF units (the technology LEF's WIDTH), which the held shapes take
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def log(message):
    print(f"route_def: {message}", flush=True)


def sections(path):
    """The DEF split into the text before NETS, the net statements, and the text after"""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    statements = re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.S | re.M)
    if "".join(statements) != body:
        sys.exit(f"route_def: {path}: the NETS section does not split into statements")
    return text[:start.start()], statements, text[end + 1:]


def net_name(statement):
    return statement.split(None, 2)[1]


def shapes_of(statement):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a regular net's wiring"""
    head, _, wiring = statement.partition("+ ROUTED")
    if not _:
        return [], []
    wiring = "+ ROUTED" + wiring
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    rects = []
    vias = []
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tokens[index + 1]
            previous = None
            index += 2
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token in ("+", ";"):
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED",):
                break
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            half = WIDTHS[layer] // 2
            extension = int(values[2]) if len(values) > 2 else half
            if previous is not None and (x, y) != previous[:2]:
                x1, x2 = sorted((previous[0], x))
                y1, y2 = sorted((previous[1], y))
                start_ext, end_ext = previous[2], extension
                if y1 == y2:
                    rects.append((layer, x1 - (start_ext if previous[0] <= x else end_ext), y1 - half,
                                  x2 + (end_ext if previous[0] <= x else start_ext), y1 + half))
                elif x1 == x2:
                    rects.append((layer, x1 - half, y1 - (start_ext if previous[1] <= y else end_ext),
                                  x1 + half, y2 + (end_ext if previous[1] <= y else start_ext)))
                else:
                    sys.exit(f"route_def: diagonal segment in {net_name(statement)}")
            previous = (x, y, extension)
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y, WIDTHS[layer] // 2)
            index = close + 1
            continue
        # A via at the last point; the path goes on from it on the via's other layer
        vias.append((token, previous[0], previous[1]))
        match = VIA_LAYERS.match(token)
        if match:
            low, high = f"M{match.group(1)}", f"M{match.group(2)}"
            layer = high if layer == low else low
        previous = (previous[0], previous[1], WIDTHS[layer] // 2)
        index += 1
    return rects, vias


def special_statement(statement):
    """A regular net as a special net with the same shapes"""
    head = statement.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    rects, vias = shapes_of(statement)
    lines = [head]
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for number, (name, x, y) in enumerate(vias):
        match = VIA_LAYERS.match(name)
        layer = f"M{match.group(1)}" if match else "M1"
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {name}")
    return "\n".join(lines) + " ;\n"


def unrouted_statement(statement):
    head = statement.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
    return head + " ;\n"


def connections(statement):
    head = statement.split("+ ROUTED", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()]


def hold(args):
    started = time.time()
    before, statements, after = sections(args.def_file)
    route = set(read_names(args.nets))
    held = []
    routed = []
    for statement in statements:
        name = net_name(statement)
        if name in route:
            routed.append(unrouted_statement(statement))
        else:
            held.append(special_statement(statement))
    missing = route - {net_name(statement) for statement in routed}
    if missing:
        sys.exit(f"route_def: nets to route are not in the DEF: {sorted(missing)[:5]}")
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.S | re.M)
    if not special:
        sys.exit("route_def: no SPECIALNETS section before NETS")
    count = int(special.group(1)) + len(held)
    before = (before[:special.start()] + f"SPECIALNETS {count} ;\n" + special.group(2) + "".join(held)
              + "END SPECIALNETS\n" + before[special.end():])
    with open(args.out, "w") as out:
        out.write(before + f"NETS {len(routed)} ;\n" + "".join(routed) + after)
    log(f"{len(held)} nets held as special nets, {len(routed)} to route, in {time.time() - started:.0f} s")


def splice(args):
    started = time.time()
    before, statements, after = sections(args.def_file)
    _, routed_statements, _ = sections(args.routed)
    route = set(read_names(args.nets))
    routed = {net_name(statement): statement for statement in routed_statements if net_name(statement) in route}
    missing = route - set(routed)
    if missing:
        sys.exit(f"route_def: routed DEF lacks nets: {sorted(missing)[:5]}")
    spliced = []
    replaced = 0
    for statement in statements:
        name = net_name(statement)
        if name in route:
            if connections(statement) != connections(routed[name]):
                sys.exit(f"route_def: net {name} has other connections in the routed DEF")
            spliced.append(routed[name])
            replaced += 1
        else:
            spliced.append(statement)
    with open(args.out, "w") as out:
        out.write(before + f"NETS {len(spliced)} ;\n" + "".join(spliced) + after)
    log(f"{replaced} routed nets spliced into {len(spliced)}, in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every net but those to route becomes a special net")
    splice_parser = commands.add_parser("splice", help="the routed nets' wiring goes into the full DEF")
    for sub in (hold_parser, splice_parser):
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--nets", required=True, help="the nets to route, one a line")
        sub.add_argument("--out", required=True)
    splice_parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
