#!/usr/bin/env python3
"""Broken netlist copies for the check self-test."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import BUFFER_CELL, INVERTER_CELL, Netlist, NetlistError, trace  # noqa: E402

FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if match is None:
        raise NetlistError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\((?:\\\S+\s|[^()])*\)", f".{pin}({net} )", statement)
    if count != 1:
        raise NetlistError(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def output_driver(netlist, port):
    """The flip-flop that drives an output port, through buffers and inverters."""
    drivers = {}
    for name, item in netlist.instances.items():
        for pin in ("Y", "Q", "QN"):
            net = item["pins"].get(pin)
            if net is not None:
                drivers[netlist.root(net)] = (name, pin)
    net = netlist.root(port)
    for _ in range(32):
        if net not in drivers:
            raise NetlistError(f"nothing drives {port}")
        name, pin = drivers[net]
        cell = netlist.instances[name]["cell"]
        if FLOP_CELL.match(cell):
            return name, pin
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
            raise NetlistError(f"{port} is driven by {cell} {name}, not a flip-flop")
        net = netlist.root(netlist.instances[name]["pins"]["A"])
    raise NetlistError(f"no flip-flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="mauve_rmw")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--scan-enable-low", action="store_true",
                        help="tie the scan enable of one flip-flop in the middle of chain 0 low")
    choice.add_argument("--unreset-output", metavar="PORT", nargs="+",
                        help="feed the flip-flop behind the first PORT that has one from its own output, "
                             "so reset never reaches it")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        if arguments.scan_enable_low:
            chain = trace(netlist, 16)[0]
            victim = chain["cells"][len(chain["cells"]) // 2]
            text = reconnect(text, victim, "SE", "1'b0")
            print(f"break_netlist: scan enable of {victim} tied low")
        else:
            for port in arguments.unreset_output:
                try:
                    victim, pin = output_driver(netlist, port)
                    break
                except NetlistError as error:
                    print(f"break_netlist: {port} passed over, {error}")
            else:
                raise NetlistError("no output port is driven by a flip-flop")
            own_output = netlist.instances[victim]["pins"][pin]
            text = reconnect(text, victim, "D", own_output)
            print(f"break_netlist: {victim} behind {port} now loads its own {pin}")
    except NetlistError as error:
        print(f"break_netlist: FAIL {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
