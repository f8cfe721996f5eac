#!/usr/bin/env python3
"""Patch as Tcl lists for the layout edit"""

import argparse
import json
import re
import sys


def word(text):
    if any(character in text for character in "{}\\"):
        sys.exit(f"patch_tcl: cannot quote {text}")
    return "{" + text + "}"


def layout_net(prefix, net):
    return f"{prefix}_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", required=True, help="name of the ECO, put before every new cell and net")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", args.prefix):
        sys.exit(f"patch_tcl: {args.prefix} is not a plain name for cells and nets")
    source, target, prefix = args.source, args.target, args.prefix
    patch = json.load(open(source))
    lines = ["# Patch lists, written from patch.json", "", f"set patch_prefix {word(prefix)}", ""]

    # Nets: new ones by their layout name, the others by where the layout has them
    lines.append("set patch_nets {")
    for net, entry in sorted(patch["nets"].items()):
        if entry["kind"] == "new":
            where = ["new", layout_net(prefix, net)]
        elif entry["kind"] == "port":
            where = ["port", entry["port"]]
        else:
            where = [entry["kind"], entry["instance"], entry["pin"]]
        lines.append("  {" + " ".join(word(part) for part in [net] + where) + "}")
    lines.append("}")

    # Gates and flip-flops, with the nets on their pins
    lines.append("set patch_gates {")
    for gate in patch["gates"]:
        pins = " ".join(f"{pin} {word(net)}" for pin, net in sorted(gate["pins"].items()))
        lines.append(f"  {{{word(prefix + gate['name'])} {gate['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_registers {")
    for register in patch["added_registers"]:
        pins = " ".join(f"{pin} {word(net)}" for pin, net in sorted(register["pins"].items()))
        lines.append(f"  {{{word(register['name'])} {register['master']} {register['clock']} "
                     f"{word(register['clock_gate'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_removed {" + " ".join(word(entry["name"]) for entry in patch["removed_registers"]) + "}")

    # Changed endpoints and the nets that now drive them
    lines.append("set patch_endpoints {")
    for entry in patch["changed_endpoints"]:
        if entry["kind"] == "input":
            lines.append(f"  {{input {word(entry['instance'])} {entry['pin']} {word(entry['net'])}}}")
        else:
            lines.append(f"  {{port {word(entry['port'])} {{}} {word(entry['net'])}}}")
    lines.append("}")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"patch_tcl: {len(patch['gates'])} gates, {len(patch['added_registers'])} flip-flops, "
          f"{len(patch['changed_endpoints'])} endpoints into {target}")


if __name__ == "__main__":
    main()
