#!/usr/bin/env python3
"""Held wires for a metal-only ECO route"""

import argparse
import re
import sys
import time

# Default wire width of each routing layer in DEF units (the technology LEF's WIDTH), which the held shapes take
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
# Default spacing of the layers on which the clock routes (the technology LEF's SPACING)
DEFAULT_SPACING = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}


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


def special_statement(statement, rules):
    """A regular net as a special net with the same shapes. A net of a non-default rule gets its shapes widened
    by the rule's extra spacing, so that the router keeps new wires as far from it as the rule asks."""
    head = statement.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    extra = {layer: max(spacing - DEFAULT_SPACING[layer], 0) for layer, spacing in rules.get(rule.group(1), {}).items()
             if layer in DEFAULT_SPACING} if rule else {}
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    rects, vias = shapes_of(statement)
    lines = [head]
    for layer, x1, y1, x2, y2 in rects:
        grow = extra.get(layer, 0)
        lines.append(f"      + RECT {layer} ( {x1 - grow} {y1 - grow} ) ( {x2 + grow} {y2 + grow} )")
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
    rules = spacing_rules(args.def_file)
    held = []
    routed = []
    for statement in statements:
        name = net_name(statement)
        if name in route:
            routed.append(unrouted_statement(statement))
        else:
            held.append(special_statement(statement, rules))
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


def components(path):
    """Each component's statement, by name"""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    found = {}
    for statement in re.findall(r"^    - (\S+) (.*?);$", text[start:end], re.M | re.S):
        found[statement[0]] = " ".join(statement[1].split())
    return found


def special_section(path):
    text = open(path).read()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    return match.group(1) if match else None


def spacing_rules(path):
    """Per layer spacing of each non-default rule"""
    text = open(path).read()
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for rule in re.findall(r"^    - (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        rules[rule[0]] = {layer: int(spacing) for layer, spacing in
                          re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule[1])}
    return rules


def verify(args):
    """Only the listed nets' wires differ from the start, cells and special wiring are the same, and no new
    wire comes nearer a net of a non-default rule than that rule's spacing"""
    started = time.time()
    failures = []
    route = set(read_names(args.nets))
    if components(args.start) != components(args.final):
        start_cells, final_cells = components(args.start), components(args.final)
        differing = sorted(name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name))
        failures.append(f"{len(differing)} components differ from the start, first {differing[:3]}")
    if special_section(args.start) != special_section(args.final):
        failures.append("special wiring differs from the start")
    _, start_statements, _ = sections(args.start)
    _, final_statements, _ = sections(args.final)
    start_wiring = {net_name(statement): statement.partition("+ ROUTED")[2] for statement in start_statements}
    final_by_name = {net_name(statement): statement for statement in final_statements}
    changed = sorted(name for name, statement in final_by_name.items()
                     if statement.partition("+ ROUTED")[2] != start_wiring.get(name))
    stray = [name for name in changed if name not in route]
    if stray:
        failures.append(f"{len(stray)} nets rerouted that the edit does not route, first {stray[:3]}")
    unrouted = sorted(name for name in route if name in final_by_name and "+ ROUTED" not in final_by_name[name]
                      and len(connections(final_by_name[name])) > 1)
    if unrouted:
        failures.append(f"{len(unrouted)} listed nets have no wires, first {unrouted[:3]}")

    # Keep new wires a rule's spacing from the nets that route with it
    rules = spacing_rules(args.final)
    guarded = []
    for name, statement in final_by_name.items():
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement.partition("+ ROUTED")[0])
        if rule and rule.group(1) in rules and name not in route:
            rects, _ = shapes_of(statement)
            guarded += [(rules[rule.group(1)], name, rect) for rect in rects]
    nearest = None
    for name in sorted(route):
        if name not in final_by_name:
            continue
        rects, _ = shapes_of(final_by_name[name])
        for layer, x1, y1, x2, y2 in rects:
            for spacing, other, (other_layer, a1, b1, a2, b2) in guarded:
                if other_layer != layer or layer not in spacing or layer not in DEFAULT_SPACING:
                    continue
                gap = max(a1 - x2, x1 - a2, b1 - y2, y1 - b2, 0)
                if gap < spacing[layer]:
                    failures.append(f"net {name} on {layer} lies {gap} from {other}, whose rule asks {spacing[layer]}")
                if nearest is None or gap - spacing[layer] < nearest[0]:
                    nearest = (gap - spacing[layer], name, other, layer)
    log(f"{len(changed)} nets rerouted against the start, all in the edit's list of {len(route)}" if not stray else
        f"{len(changed)} nets rerouted against the start")
    if nearest:
        log(f"closest new wire to a non-default-rule net: {nearest[1]} to {nearest[2]} on {nearest[3]}, "
            f"{nearest[0]} DEF units beyond its spacing")
    for failure in failures:
        print(f"route_def: FAIL {failure}")
    if failures:
        sys.exit(1)
    log(f"PASS cells, special wiring and other nets' wires as in the start, in {time.time() - started:.0f} s")


def drc(args):
    """Router violations that involve a routed net fail; the rest lie between held shapes, which the route
    widens around non-default-rule nets, and are counted only"""
    route = set(read_names(args.nets))
    text = open(args.report).read()
    blocks = [block for block in re.split(r"\n(?=violation type)", text) if block.startswith("violation type")]
    involved = []
    for block in blocks:
        sources = [token.replace("net:", "") for line in re.findall(r"srcs:(.*)", block) for token in line.split()]
        if any(source in route for source in sources):
            involved.append(" ".join(block.split()))
    log(f"{len(blocks)} router violations, {len(involved)} of them on the {len(route)} routed nets")
    for block in involved[:20]:
        print(f"route_def: FAIL {block}")
    if involved:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every net but those to route becomes a special net")
    splice_parser = commands.add_parser("splice", help="the routed nets' wiring goes into the full DEF")
    verify_parser = commands.add_parser("verify", help="only the listed nets differ from the start")
    drc_parser = commands.add_parser("drc", help="no router violation on a routed net")
    drc_parser.add_argument("--report", required=True)
    drc_parser.add_argument("--nets", required=True)
    for sub in (hold_parser, splice_parser):
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--nets", required=True, help="the nets to route, one a line")
        sub.add_argument("--out", required=True)
    splice_parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    verify_parser.add_argument("--start", required=True)
    verify_parser.add_argument("--final", required=True)
    verify_parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "verify": verify, "drc": drc}[args.command](args)


if __name__ == "__main__":
    main()
