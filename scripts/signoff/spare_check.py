#!/usr/bin/env python3
"""Spare cell check of the final layout"""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from list_spares import (Layout, LayoutError, cluster_centres, default_lefs, flop_distances,  # noqa: E402
                         list_spares, read_lefs, spare_parts)

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
HOLD_MASTER = re.compile(r"^HB")
TREE_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = {"ff_clk": "clk", "ff_hclk": "hclk"}
CLOCK_DEPTH = 64
SCAN_PINS = {"SI", "SE"}
SCAN_ENABLE = "scan_en"
SCAN_OUT_BUFFER = "scan_out_buffer_"
SHOWN = 5


def say(message):
    print(f"spare_check: {message}", flush=True)


def sample(names):
    names = list(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def read_expected(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    expected = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["name", "cluster", "type", "master"]:
            raise LayoutError(f"{path} does not start with the columns name, cluster, type, master")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0]:
                raise LayoutError(f"{path} line {number} has {len(fields)} columns")
            expected[fields[0]] = {"cluster": fields[1], "type": fields[2], "master": fields[3]}
    if not expected:
        raise LayoutError(f"{path} lists no spares")
    return expected


def tcl_default(path, variable):
    """Default of `set VARIABLE [expr {... ? $::env(...) : "VALUE"}]` in a sign-off script."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set " + variable + r" \[expr \{.*: \"([^\"]+)\"\}\]", text, re.M)
    if match is None:
        raise LayoutError(f"no default for {variable} in {path}")
    return match.group(1)


def kind_pattern(path):
    """Name pattern that instance_kind gives the kind spare, if it is tested before the kind cell."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    body = re.search(r"^proc instance_kind \{inst\} \{\n(.*?)^\}", text, re.M | re.S)
    if body is None:
        raise LayoutError(f"no proc instance_kind in {path}")
    branch = re.search(r"if \{\[string match (\S+) \[\$inst getName\]\]\} \{\s*return spare\s*\}", body.group(1))
    if branch is None:
        raise LayoutError(f"instance_kind in {path} has no name test that returns spare")
    fallback = re.search(r"^\s*return cell\s*$", body.group(1), re.M)
    if fallback is None or fallback.start() < branch.start():
        raise LayoutError(f"instance_kind in {path} returns cell before it tests for spares")
    return branch.group(1).strip("\"{}")


class Check:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, passed):
        if problems:
            say(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:SHOWN]:
                say(f"  {problem}")
            if len(problems) > SHOWN:
                say(f"  and {len(problems) - SHOWN} more")
            self.failed.append(name)
        else:
            say(f"PASS {name}: {passed}")


def family(master):
    """Cell name without its drive strength and threshold voltage"""
    return re.sub(r"x[0-9p]+_ASAP7_75t_S?[RL]$", "", master)


def check_inventory(layout, expected):
    problems = []
    clusters = {spare["cluster"] for spare in expected.values()}
    missing = [name for name in expected if name not in layout.components]
    if missing:
        problems.append(f"{len(missing)} expected spares missing: {sample(missing)}")
    resized = 0
    for name, spare in expected.items():
        if name not in layout.components or layout.components[name][0] == spare["master"]:
            continue
        # A flip-flop sits on a chain, whose shift timing may size it or change its Vt like any other
        if family(layout.components[name][0]) == family(spare["master"]) and spare["master"].startswith("SDFH"):
            resized += 1
            continue
        problems.append(f"{name} is {layout.components[name][0]}, expected {spare['master']}")
    ties = collections.Counter()
    unexpected = []
    for name, (master, *rest) in layout.components.items():
        if not name.startswith("spare_") or name in expected:
            continue
        parts = spare_parts(name)
        if parts and parts[1] == "tie" and parts[0] in clusters and TIE_MASTER.match(master):
            ties[parts[0]] += 1
        else:
            unexpected.append(f"{name} ({master})")
    if unexpected:
        problems.append(f"{len(unexpected)} spare_* cells not expected: {sample(unexpected)}")
    untied = sorted(cluster for cluster in clusters if ties[cluster] != 1)
    if untied:
        problems.append(f"{len(untied)} clusters without exactly one tie cell: {sample(untied)}")
    return problems, f"{len(expected)} expected spares present with their masters ({resized} flip-flops " \
                     f"resized or swapped in Vt on their chains), one tie in each of " \
                     f"{len(clusters)} clusters"


def pins_of(masters, master, direction):
    if master not in masters:
        raise LayoutError(f"no LEF macro {master}")
    return [pin for pin, found in masters[master]["pins"].items() if found == direction]


def tie_nets(layout, masters):
    """Nets driven by a spare tie cell, each with its tie."""
    driven = {}
    for name, (master, *rest) in layout.components.items():
        if name.startswith("spare_") and TIE_MASTER.match(master):
            for pin in pins_of(masters, master, "OUTPUT"):
                net = layout.pins.get(name, {}).get(pin)
                if net is not None:
                    driven[net] = (name, pin)
    return driven


def is_clock_pin(master, pin):
    return pin == "CLK" and master.startswith("SDFH")


def is_scan_pin(master, pin):
    return pin in SCAN_PINS and master.startswith("SDFH")


def check_ties(layout, masters, spare_names):
    problems = []
    driven = tie_nets(layout, masters)
    if not driven:
        problems.append("no net is driven by a spare tie cell")

    # Find every input but a flip-flop clock on a tie net
    checked = 0
    for name in spare_names:
        master = layout.components[name][0]
        for pin in pins_of(masters, master, "INPUT"):
            if is_clock_pin(master, pin) or is_scan_pin(master, pin):
                continue
            checked += 1
            net = layout.pins.get(name, {}).get(pin)
            if net is None:
                problems.append(f"{name} {pin} is unconnected, not on a tie net")
            elif net not in driven:
                problems.append(f"{name} {pin} is on {net}, which no spare tie cell drives")

    # Allow spare inputs only on the tie nets
    for net, (tie, tie_pin) in driven.items():
        for instance, pin in layout.nets[net]:
            if (instance, pin) == (tie, tie_pin):
                continue
            if instance == "PIN":
                problems.append(f"tie net {net} reaches the port {pin}")
                continue
            master = layout.components.get(instance, ("?",))[0]
            spare_input = (instance in spare_names and master in masters
                           and masters[master]["pins"].get(pin) == "INPUT" and not is_clock_pin(master, pin)
                           and not is_scan_pin(master, pin))
            if not spare_input:
                problems.append(f"tie net {net} carries {instance} {pin} ({master}), not a spare input")
    return problems, f"{checked} spare inputs on {len(driven)} tie nets, which carry nothing else"


def clock_root(layout, net):
    """Port that a clock net is traced back to, through tree buffers and clock gates, or a reason."""
    path = []
    for _ in range(CLOCK_DEPTH):
        members = layout.nets.get(net)
        if members is None:
            return None, f"net {net} does not exist"
        ports = [pin for instance, pin in members if instance == "PIN"]
        if ports:
            return ports[0], path
        drivers = []
        for instance, pin in members:
            master = layout.components.get(instance, ("?",))[0]
            if TREE_BUFFER.match(master) and pin == "Y":
                drivers.append((instance, master, "A"))
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                drivers.append((instance, master, "CLK"))
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} clock tree drivers"
        instance, master, source = drivers[0]
        path.append(instance)
        net = layout.pins.get(instance, {}).get(source)
        if net is None:
            return None, f"{instance} ({master}) has nothing on {source}"
    return None, f"no port within {CLOCK_DEPTH} stages"


def check_clocks(layout, expected, spare_names):
    problems = []
    depths = collections.Counter()
    flops = [name for name in spare_names if expected[name]["type"] in CLOCK_PORTS]
    for name in flops:
        port = CLOCK_PORTS[expected[name]["type"]]
        net = layout.pins.get(name, {}).get("CLK")
        if net is None:
            problems.append(f"{name} CLK is unconnected")
            continue
        root, trail = clock_root(layout, net)
        if root is None:
            problems.append(f"{name} CLK on {net} is on no clock tree: {trail}")
        elif root != port:
            problems.append(f"{name} CLK on {net} reaches {root}, expected {port}")
        elif not trail:
            problems.append(f"{name} CLK is on the {port} port net itself, not on a leaf of its tree")
        else:
            depths[len(trail)] += 1
    others = [name for name in spare_names if name not in flops and layout.components[name][0].startswith("SDFH")]
    for name in others:
        problems.append(f"{name} is a flip-flop but listed as {expected[name]['type']}")
    if not flops:
        problems.append("no spare flip-flops to check")
    stages = ", ".join(f"{count} through {depth}" for depth, count in sorted(depths.items()))
    return problems, f"{len(flops)} spare flip-flop clocks reach their port ({stages} tree stages)"


def check_outputs(layout, masters, spare_names):
    problems = []
    open_count = 0
    chained = 0
    for name in spare_names:
        master = layout.components[name][0]
        for pin in pins_of(masters, master, "OUTPUT"):
            net = layout.pins.get(name, {}).get(pin)
            if net is None:
                open_count += 1
                continue
            loads = [(instance, load) for instance, load in layout.nets[net] if (instance, load) != (name, pin)]
            if master.startswith("SDFH") and chain_loads(layout, loads) == 1:
                chained += 1
                continue
            if loads:
                problems.append(f"{name} {pin} drives {net} with {sample(f'{i} {p}' for i, p in loads)}")
    return problems, f"no spare output drives anything ({open_count} unconnected, {chained} flip-flops " \
                     f"driving only the next scan input of their chain, through its hold buffers)"


def chain_loads(layout, loads):
    """Scan inputs that a flip-flop's output reaches through the chain's hold buffers, or 0 if it reaches
    anything else"""
    found = 0
    pending = list(loads)
    for _ in range(CLOCK_DEPTH * 4):
        if not pending:
            return found
        instance, pin = pending.pop()
        master = layout.components.get(instance, ("?",))[0]
        if chain_input(layout, instance, pin):
            found += 1
        elif TREE_BUFFER.match(master) and pin == "A":
            net = layout.pins.get(instance, {}).get("Y")
            pending += [(i, p) for i, p in layout.nets.get(net, ()) if (i, p) != (instance, "Y")]
        else:
            return 0
    return 0


def chain_input(layout, instance, pin):
    """The scan input of a flip-flop, or the input of a chain's scan-out buffer"""
    master = layout.components.get(instance, ("?",))[0]
    if master.startswith("SDFH") and pin == "SI":
        return True
    return instance.startswith(SCAN_OUT_BUFFER) and pin == "A"


def driver_of(layout, net):
    for instance, pin in layout.nets.get(net, ()):
        if instance == "PIN":
            continue
        master = layout.components.get(instance, ("?",))[0]
        if (TREE_BUFFER.match(master) and pin == "Y") or (master.startswith("SDFH") and pin == "QN"):
            return instance, master, pin
    return None


def check_scan(layout, expected, spare_names):
    """Each spare flip-flop is on a chain: SI from a flip-flop or a scan input, SE on the scan enable"""
    problems = []
    flops = [name for name in spare_names if expected[name]["type"] in CLOCK_PORTS]
    for name in flops:
        for pin in ("SI", "SE"):
            net = layout.pins.get(name, {}).get(pin)
            if net is None:
                problems.append(f"{name} {pin} is unconnected")
                continue
            # Follow buffers back to a port or a flip-flop output
            for _ in range(CLOCK_DEPTH):
                ports = [port for instance, port in layout.nets.get(net, ()) if instance == "PIN"]
                driver = driver_of(layout, net)
                if ports or driver is None or driver[2] == "QN":
                    break
                net = layout.pins.get(driver[0], {}).get("A")
            if pin == "SE" and ports != [SCAN_ENABLE]:
                problems.append(f"{name} SE traces to {ports or driver}, not to {SCAN_ENABLE}")
            if pin == "SI" and not (any(port.startswith("scan_in") for port in ports)
                                     or (driver is not None and driver[2] == "QN")):
                problems.append(f"{name} SI traces to {ports or driver}, not to a chain")
    if not flops:
        problems.append("no spare flip-flops to check")
    return problems, f"{len(flops)} spare flip-flops on scan chains, SE on {SCAN_ENABLE}"


def check_counting(layout, spare_names, scripts):
    problems = []
    hold_patterns = {tcl_default(os.path.join(scripts, "hold_buffers.tcl"), "pattern"),
                     tcl_default(os.path.join(scripts, "macro_clock.tcl"), "hold_name_pattern")}
    if os.environ.get("HOLD_CELL_PATTERN", "").strip():
        hold_patterns.add(os.environ["HOLD_CELL_PATTERN"].strip())
    spare_pattern = kind_pattern(os.path.join(scripts, "read_layout.tcl"))
    for name in spare_names | {name for name in layout.components if name.startswith("spare_")}:
        master = layout.components[name][0]
        if HOLD_MASTER.match(master):
            problems.append(f"{name} is a hold cell ({master})")
        for pattern in hold_patterns:
            if fnmatch.fnmatchcase(name, pattern):
                problems.append(f"{name} matches the hold-fix name pattern {pattern}")
        if not fnmatch.fnmatchcase(name, spare_pattern):
            problems.append(f"{name} does not match {spare_pattern}, so instance_kind counts it as logic")
    return problems, f"no spare is a hold cell or matches {' '.join(sorted(hold_patterns))}, and " \
                     f"instance_kind gives every one the kind spare ({spare_pattern})"


def check_reach(layout, masters, reach):
    spares = list_spares(layout, masters)
    centres = cluster_centres(spares)
    distances = flop_distances(layout, masters, centres)
    beyond = [f"{name} {distance:.1f} um from {cluster}" for distance, name, cluster in distances
              if distance > reach]
    problems = []
    if beyond:
        problems.append(f"{len(beyond)} of {len(distances)} flip-flops beyond the reach of {reach:.1f} um, "
                        f"largest {distances[0][0]:.1f} um")
        problems += beyond
    return problems, f"{len(distances)} flip-flops within {reach:.1f} um of a cluster centre, largest " \
                     f"{distances[0][0]:.1f} um ({distances[0][1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--expected", required=True, help="listing of the spares stage")
    parser.add_argument("--reach", required=True, help="spare reach in um")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default those of the platform")
    parser.add_argument("--scripts", default=SCRIPT_DIR, help="folder of the sign-off scripts")
    args = parser.parse_args()

    # Read the inputs
    try:
        reach = float(args.reach)
    except ValueError:
        say(f"FAIL the reach '{args.reach}' is not a number")
        return 1
    try:
        expected = read_expected(args.expected)
        say(f"{len(expected)} expected spares in {args.expected}")
        sites, masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        say(f"{layout.component_count} components, {len(layout.nets)} nets")
    except LayoutError as error:
        say(f"FAIL {error}")
        return 1

    # Run each item, and fail one that cannot run
    check = Check()
    spare_names = {name for name in expected if name in layout.components}
    items = [
        ("inventory", lambda: check_inventory(layout, expected)),
        ("ties", lambda: check_ties(layout, masters, spare_names)),
        ("clocks", lambda: check_clocks(layout, expected, spare_names)),
        ("scan", lambda: check_scan(layout, expected, spare_names)),
        ("outputs", lambda: check_outputs(layout, masters, spare_names)),
        ("counting", lambda: check_counting(layout, spare_names, args.scripts)),
        ("reach", lambda: check_reach(layout, masters, reach)),
    ]
    for name, run in items:
        try:
            problems, passed = run()
        except LayoutError as error:
            problems, passed = [f"cannot run: {error}"], ""
        check.item(name, problems, passed)

    if check.failed:
        say(f"FAIL {len(check.failed)} of {len(items)} items: {' '.join(check.failed)}")
        return 1
    clusters = {spare["cluster"] for spare in expected.values()}
    say(f"PASS {len(expected)} spares in {len(clusters)} clusters, tied off, clocked from their trees, on "
        f"scan chains and driving nothing else, reach {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
