#!/usr/bin/env python3
"""Broken spare cells in a copy of a final DEF, for the check self-test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "spares"))
from list_spares import Layout, LayoutError, default_lefs, read_lefs, spare_parts  # noqa: E402


def say(message):
    print(f"break_spares: {message}", flush=True)


def first_spare(layout, kind):
    for name in sorted(layout.components):
        parts = spare_parts(name)
        if parts and parts[1] == kind:
            return name
    raise LayoutError(f"no spare of type {kind}")


def logic_net(layout):
    """The D net of the first flip-flop outside the spares, which other logic drives."""
    for name in sorted(layout.components):
        if name.startswith("spare_") or not layout.components[name][0].startswith("SDFH"):
            continue
        net = layout.pins.get(name, {}).get("D")
        if net and len(layout.nets[net]) >= 2 and not any(instance == "PIN" for instance, pin in layout.nets[net]):
            return net
    raise LayoutError("no flip-flop D net to join")


def pin_of(masters, master, direction):
    pins = [pin for pin, found in masters[master]["pins"].items() if found == direction]
    if not pins:
        raise LayoutError(f"{master} has no {direction.lower()} pin")
    return pins[0]


def rewrite(source, target, removed=None, dropped=(), joined=None):
    """Copy the DEF, leaving out one component and some connections and adding one to a net."""
    section = None
    skipping = False
    edits = {"component": 0, "dropped": 0, "joined": 0}
    drop_patterns = [re.compile(r"\( " + re.escape(name) + " " + re.escape(pin) + r" \) ?") for name, pin in dropped]
    if removed:
        drop_patterns.append(re.compile(r"\( " + re.escape(removed) + r" \S+ \) ?"))
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split(None, 2)
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS" and removed:
                    line = f"COMPONENTS {int(words[1]) - 1} ;\n"
            elif words[:1] == ["END"] and len(words) > 1 and words[1].strip() == section:
                section = None
            elif section == "COMPONENTS" and removed:
                if skipping or (len(words) > 1 and words[0] == "-" and words[1] == removed):
                    skipping = not line.rstrip().endswith(";")
                    edits["component"] += 1
                    continue
            elif section == "NETS":
                for pattern in drop_patterns:
                    line, count = pattern.subn("", line)
                    edits["dropped"] += count
                if joined and len(words) > 1 and words[0] == "-" and words[1].rstrip("\n") == joined[0]:
                    start = line.index(joined[0]) + len(joined[0])
                    line = f"{line[:start]} ( {joined[1]} {joined[2]} ){line[start:]}"
                    edits["joined"] += 1
            writer.write(line)
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final layout to start from")
    parser.add_argument("output")
    parser.add_argument("--case", required=True, choices=["remove", "drive", "untie", "clock-port"],
                        help="remove one spare gate, join a spare output to a logic net, move a spare input "
                             "from its tie net to a logic net, or move a spare flip-flop's clock onto the port net")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default those of the platform")
    args = parser.parse_args()

    try:
        sites, masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        net = logic_net(layout)
        if args.case == "remove":
            victim = first_spare(layout, "nand2")
            edits = rewrite(args.def_file, args.output, removed=victim)
            say(f"removed {victim} and its {edits['dropped']} connections")
            ok = edits["component"] >= 1 and edits["dropped"] >= 1
        elif args.case == "drive":
            victim = first_spare(layout, "inv")
            pin = pin_of(masters, layout.components[victim][0], "OUTPUT")
            edits = rewrite(args.def_file, args.output, joined=(net, victim, pin))
            say(f"joined {victim} {pin} to the logic net {net}")
            ok = edits["joined"] == 1
        elif args.case == "clock-port":
            victim = first_spare(layout, "ff_clk")
            edits = rewrite(args.def_file, args.output, dropped=[(victim, "CLK")], joined=("clk", victim, "CLK"))
            say(f"moved {victim} CLK from {layout.pins[victim]['CLK']} to the clk port net")
            ok = edits["dropped"] == 1 and edits["joined"] == 1
        else:
            victim = first_spare(layout, "nand2")
            pin = pin_of(masters, layout.components[victim][0], "INPUT")
            edits = rewrite(args.def_file, args.output, dropped=[(victim, pin)], joined=(net, victim, pin))
            say(f"moved {victim} {pin} from {layout.pins[victim][pin]} to the logic net {net}")
            ok = edits["dropped"] == 1 and edits["joined"] == 1
    except (LayoutError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    if not ok:
        say(f"FAIL the edit did not apply as meant ({edits})")
        return 1
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
