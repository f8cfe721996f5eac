#!/usr/bin/env python3
"""Broken spare cells in a copy of a final DEF, for the check self-test"""

import argparse
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, os.path.join(SCRIPTS, "spares"))
sys.path.insert(0, os.path.join(SCRIPTS, "signoff"))
from list_spares import Layout, LayoutError, default_lefs, read_lefs, spare_parts  # noqa: E402
from spare_check import def_name, read_edit, read_used  # noqa: E402

CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")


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


def rewrite(source, target, removed=None, moves=None, new_nets=()):
    """Copy the DEF, leaving out one component and moving pins onto nets, some of them new."""
    moves = moves or {}
    section = None
    skipping = False
    edits = {"component": 0, "dropped": 0, "joined": 0}
    joins = {}
    for (instance, pin), net in moves.items():
        joins.setdefault(net, []).append((instance, pin))

    def drop(match):
        if match.group(1) == removed or (match.group(1), match.group(2)) in moves:
            edits["dropped"] += 1
            return ""
        return match.group(0)

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split(None, 2)
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS" and removed:
                    line = f"COMPONENTS {int(words[1]) - 1} ;\n"
                if section == "NETS" and new_nets:
                    line = f"NETS {int(words[1]) + len(new_nets)} ;\n"
            elif words[:1] == ["END"] and len(words) > 1 and words[1].strip() == section:
                if section == "NETS":
                    for net in new_nets:
                        pins = " ".join(f"( {instance} {pin} )" for instance, pin in joins.get(net, ()))
                        writer.write(f"    - {net} {pins} + USE SIGNAL ;\n")
                        edits["joined"] += len(joins.get(net, ()))
                section = None
            elif section == "COMPONENTS" and removed:
                if skipping or (len(words) > 1 and words[0] == "-" and words[1] == removed):
                    skipping = not line.rstrip().endswith(";")
                    edits["component"] += 1
                    continue

            # Only the connection lines of a net hold instance pins, never its routing
            elif section == "NETS" and words and words[0] in ("-", "("):
                line = CONNECTION.sub(drop, line)
                if words[0] == "-" and words[1].rstrip("\n") in joins:
                    net = words[1].rstrip("\n")
                    start = line.index(net) + len(net)
                    pins = "".join(f" ( {instance} {pin} )" for instance, pin in joins[net])
                    line = f"{line[:start]}{pins}{line[start:]}"
                    edits["joined"] += len(joins[net])
            writer.write(line)
    return edits


def edit_moves(layout, edit):
    """Pins that an edit connects, each with its net, and the nets that the layout does not have yet."""
    moves = {}
    new_nets = []
    for (instance, pin), (net, _) in edit["connections"].items():
        net = def_name(net)
        moves[(def_name(instance), pin)] = net
        if net not in layout.nets and net not in new_nets:
            new_nets.append(net)
    return moves, new_nets


def tie_net(layout, cluster):
    name = f"spare_{cluster}_tie"
    nets = list(layout.pins.get(name, {}).values())
    if len(nets) != 1:
        raise LayoutError(f"{name} is on {len(nets)} nets")
    return nets[0]


def used_input(layout, masters, used, edit):
    """First input of a used spare gate that the edit connects to an old net."""
    for name in sorted(used):
        master = layout.components.get(name, ("?",))[0]
        if name not in layout.components or master.startswith("SDFH"):
            continue
        for pin, role in sorted(used[name]["pins"].items()):
            connection = edit["connections"].get((name, pin))
            if role != "tie" and masters[master]["pins"].get(pin) == "INPUT" and connection and not connection[1]:
                return name, pin
    raise LayoutError("no used spare gate with an input on an old net")


def unused_gate(layout, used):
    for name in sorted(layout.components):
        parts = spare_parts(name)
        if parts and parts[1] != "tie" and not parts[1].startswith("ff_") and name not in used:
            return name
    raise LayoutError("no unused spare gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final layout to start from")
    parser.add_argument("output")
    parser.add_argument("--case", required=True,
                        choices=["remove", "drive", "untie", "clock-port", "used-tie", "unused-rewired"],
                        help="remove one spare gate, join a spare output to a logic net, move a spare input "
                             "from its tie net to a logic net, move a spare flip-flop's clock onto the port net, "
                             "or, on the layout with the ECO's edit applied, move an input of a used spare back "
                             "to its tie net or an input of an unused spare onto a net of the edit")
    parser.add_argument("--used", help="spare assignment of the ECO, for the used-tie and unused-rewired cases")
    parser.add_argument("--edit", help="connections of the ECO, applied before the break (no change where the "
                                       "layout has them already)")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default those of the platform")
    args = parser.parse_args()

    try:
        sites, masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        net = logic_net(layout)
        moves, new_nets = {}, []
        if args.case in ("used-tie", "unused-rewired"):
            if not args.used or not args.edit:
                raise LayoutError(f"the case {args.case} needs --used and --edit")
            used = read_used(args.used)
            edit = read_edit(args.edit)
            moves, new_nets = edit_moves(layout, edit)
            say(f"applying {len(moves)} connections of {args.edit}, {len(new_nets)} of them onto new nets")
        if args.case == "used-tie":
            victim, pin = used_input(layout, masters, used, edit)
            tie = tie_net(layout, used[victim]["cluster"])
            say(f"moved {victim} {pin} from {moves[(victim, pin)]}, where the edit puts it, back to {tie}")
            moves[(victim, pin)] = tie
            edits = rewrite(args.def_file, args.output, moves=moves, new_nets=new_nets)
            ok = edits["joined"] == len(moves)
        elif args.case == "unused-rewired":
            victim = unused_gate(layout, used)
            pin = pin_of(masters, layout.components[victim][0], "INPUT")
            signal = next((def_name(found) for found, new in edit["connections"].values() if new), net)
            say(f"moved {victim} {pin} from {layout.pins[victim][pin]} to the signal net {signal}")
            moves[(victim, pin)] = signal
            edits = rewrite(args.def_file, args.output, moves=moves, new_nets=new_nets)
            ok = edits["joined"] == len(moves)
        elif args.case == "remove":
            victim = first_spare(layout, "nand2")
            edits = rewrite(args.def_file, args.output, removed=victim)
            say(f"removed {victim} and its {edits['dropped']} connections")
            ok = edits["component"] >= 1 and edits["dropped"] >= 1
        elif args.case == "drive":
            victim = first_spare(layout, "inv")
            pin = pin_of(masters, layout.components[victim][0], "OUTPUT")
            edits = rewrite(args.def_file, args.output, moves={(victim, pin): net})
            say(f"joined {victim} {pin} to the logic net {net}")
            ok = edits["joined"] == 1
        elif args.case == "clock-port":
            victim = first_spare(layout, "ff_clk")
            edits = rewrite(args.def_file, args.output, moves={(victim, "CLK"): "clk"})
            say(f"moved {victim} CLK from {layout.pins[victim]['CLK']} to the clk port net")
            ok = edits["dropped"] == 1 and edits["joined"] == 1
        else:
            victim = first_spare(layout, "nand2")
            pin = pin_of(masters, layout.components[victim][0], "INPUT")
            edits = rewrite(args.def_file, args.output, moves={(victim, pin): net})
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
