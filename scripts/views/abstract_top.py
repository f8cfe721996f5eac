#!/usr/bin/env python3
"""Test top around the abstract"""

import argparse
import math
import re
import sys

from check_abstract import ParseError, def_statements, read_def, read_lef, read_tech

FLOP = "DFFHQNx1_ASAP7_75t_R"
INSTANCE = "u_block"


def fail(message):
    print(f"abstract_top: FAIL {message}", flush=True)
    sys.exit(1)


def read_lef_pins(path):
    """Macro name and its signal pins as {name: direction}"""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            fail(f"pin {name} has no direction INPUT or OUTPUT")
        pins[name] = direction.group(1)
    if not pins:
        fail(f"no signal pins in {path}")
    return macro.group(1), pins


def net_name(pin):
    return "p_" + re.sub(r"[\[\]]", "_", pin).strip("_")


def write_verilog(args):
    macro, pins = read_lef_pins(args.lef)
    if len({net_name(pin) for pin in pins}) != len(pins):
        fail("two pins give the same net name")

    # Group bus bits into ports of the macro, most significant bit first
    ports = {}
    for pin in pins:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        ports.setdefault(base, []).append(index)
    connections = []
    for base, indexes in sorted(ports.items()):
        if indexes == [None]:
            connections.append(f"    .{base}({net_name(base)})")
            continue
        if None in indexes or sorted(indexes) != list(range(max(indexes) + 1)):
            fail(f"bus {base} is not bits {max(i for i in indexes if i is not None)} down to 0")
        bits = ", ".join(net_name(f"{base}[{index}]") for index in sorted(indexes, reverse=True))
        connections.append(f"    .{base}({{{bits}}})")

    # One register a pin: inputs from a toggling register, outputs into one
    lines = [f"module {args.top} (clk);", "  input clk;"]
    lines += [f"  wire {net_name(pin)};" for pin in sorted(pins)]
    lines.append("")
    lines.append(f"  {macro} {INSTANCE} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for pin, direction in sorted(pins.items()):
        net = net_name(pin)
        if direction == "INPUT":
            lines.append(f"  {FLOP} r_{net[2:]} (.CLK(clk), .D({net}), .QN({net}));")
        else:
            lines.append(f"  {FLOP} r_{net[2:]} (.CLK(clk), .D({net}));")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inputs = sum(1 for direction in pins.values() if direction == "INPUT")
    print(f"abstract_top: wrote {args.out}: {macro} with {len(pins)} signal pins ({inputs} inputs, "
          f"{len(pins) - inputs} outputs), one {FLOP} each", flush=True)


def block_nets(path):
    """Placement of the block instance in the routed top, and the nets that reach its pins"""
    origin = None
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                for words in def_statements(handle, "END COMPONENTS"):
                    if words[1] == INSTANCE:
                        at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                        if not at or words[at[0] + 5] != "N":
                            raise ParseError(f"{INSTANCE} is not placed unturned")
                        origin = (int(words[at[0] + 2]), int(words[at[0] + 3]))
            elif line.startswith("NETS"):
                for words in def_statements(handle, "END NETS"):
                    head = words[:words.index("+")] if "+" in words else words
                    if any(head[index + 1] == INSTANCE for index, word in enumerate(head[:-1]) if word == "("):
                        nets.add(words[1])
    if origin is None:
        raise ParseError(f"no {INSTANCE} in the components")
    return origin, nets


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def check_routes(args):
    """The routed top's wires and vias against the abstract's obstructions: none may overlap one, and none
    may come closer to one than the layer's spacing"""
    try:
        with open(args.def_path) as handle:
            units = next((int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE")), None)
        if not units:
            raise ParseError("no UNITS")
        rules, widths, vias = read_tech(args.tech_lef, units)
        _, _, blocks = read_lef(args.lef, units)
        origin, nets = block_nets(args.def_path)
        if not nets:
            raise ParseError(f"no net reaches {INSTANCE}")
        placed = {layer: [(box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
                          for box in boxes] for layer, boxes in blocks.items()}
        margin = max(rule["spacing"] for rule in rules.values())
        near = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                for boxes in placed.values() for box in boxes]
        print(f"abstract_top: {INSTANCE} at ({origin[0] / units:g}, {origin[1] / units:g}) um, {len(nets)} nets to its "
              f"pins, reading the routes of {args.def_path}", flush=True)
        _, _, _, shapes = read_def(args.def_path, vias, widths, sorted(placed), near)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the routed top: {error}")

    overlapping = {}
    crowding = {}
    for layer, found in shapes.items():
        spacing = rules[layer]["spacing"] if layer in rules else 0
        for net, box in found:
            for block in placed[layer]:
                gap = distance(box, block)
                if box[0] < block[2] and block[0] < box[2] and box[1] < block[3] and block[1] < box[3]:
                    overlapping.setdefault(net, []).append(layer)
                    break
                if spacing and gap < spacing:
                    crowding.setdefault(net, []).append(layer)
                    break
    faulty = (set(overlapping) | set(crowding)) & nets
    layers = sorted({layer for found in list(overlapping.values()) + list(crowding.values()) for layer in found})
    print(f"abstract_top: {sum(map(len, overlapping.values()))} shapes of {len(overlapping)} nets overlap an "
          f"obstruction, {sum(map(len, crowding.values()))} shapes of {len(crowding)} nets lie closer to one than "
          f"the layer spacing" + (f" (on {', '.join(layers)}, first {sorted(set(overlapping) | set(crowding))[0]})"
                                  if layers else ""), flush=True)
    if overlapping or crowding:
        fail(f"{len(nets) - len(faulty)} of {len(nets)} pin nets reach their pins clear of the obstructions")
    print(f"abstract_top: PASS {len(nets)} of {len(nets)} pin nets reach their pins clear of the obstructions",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    verilog = commands.add_parser("verilog", help="write the top's Verilog")
    verilog.add_argument("--lef", required=True, help="abstract LEF of the block")
    verilog.add_argument("--top", default="abstract_top")
    verilog.add_argument("--out", required=True)
    check = commands.add_parser("check", help="check the routed top against the abstract's obstructions")
    check.add_argument("--lef", required=True, help="abstract LEF of the block")
    check.add_argument("--def", dest="def_path", required=True, help="routed top")
    check.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    if args.command == "verilog":
        write_verilog(args)
    else:
        check_routes(args)


if __name__ == "__main__":
    main()
