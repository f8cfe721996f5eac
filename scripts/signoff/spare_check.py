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


def def_name(name):
    """Name as the DEF writes it, with its bus brackets escaped"""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_table(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise LayoutError(f"{path} has no column {' '.join(missing)}")
        rows = []
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise LayoutError(f"{path} line {number} has {len(fields)} columns, the header {len(header)}")
            rows.append((number, dict(zip(header, fields))))
    return rows


def read_used(path):
    """Spares that an ECO uses, each with its cluster, type and pin map (spare pin to gate pin or tie)"""
    used = {}
    for number, row in read_table(path, ("gate", "spare", "cluster", "type", "pins")):
        name = row["spare"]
        if name in used:
            raise LayoutError(f"{path} line {number} uses {name} a second time")
        pins = {}
        for entry in row["pins"].split(","):
            pin, equals, role = entry.partition("=")
            if not equals or not pin or not role or pin in pins:
                raise LayoutError(f"{path} line {number}: cannot parse the pin map '{row['pins']}'")
            pins[pin] = role
        used[name] = {"gate": row["gate"], "cluster": row["cluster"], "type": row["type"], "pins": pins}
    if not used:
        raise LayoutError(f"{path} uses no spares")
    return used


def read_edit(path):
    """Freed spares and connections of an edit, each connection with its net and whether the net is new"""
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    freed = set()
    connections = {}
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "free" and len(words) == 2:
                freed.add(words[1])
            elif words[0] == "connect" and len(words) == 5 and words[4] in ("new", "old"):
                key = (words[1], words[2])
                if key in connections and connections[key][0] != words[3]:
                    raise LayoutError(f"{path} line {number} connects {words[1]} {words[2]} to a second net")
                connections[key] = (words[3], words[4] == "new")
            elif words[0] == "route" and len(words) == 2:
                continue
            else:
                raise LayoutError(f"{path} line {number}: cannot parse '{line.strip()}'")
    if not connections:
        raise LayoutError(f"{path} makes no connections")
    return {"freed": freed, "connections": connections}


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


def check_ties(layout, masters, spare_names, used=frozenset()):
    problems = []

    def unused(name):
        return f", and the ECO does not use {name}" if used else ""
    driven = tie_nets(layout, masters)
    if not driven:
        problems.append("no net is driven by a spare tie cell")

    # Find every input but a flip-flop clock on a tie net
    checked = 0
    for name in sorted(spare_names - used):
        master = layout.components[name][0]
        for pin in pins_of(masters, master, "INPUT"):
            if is_clock_pin(master, pin) or is_scan_pin(master, pin):
                continue
            checked += 1
            net = layout.pins.get(name, {}).get(pin)
            if net is None:
                problems.append(f"{name} {pin} is unconnected, not on a tie net" + unused(name))
            elif net not in driven:
                problems.append(f"{name} {pin} is on {net}, which no spare tie cell drives" + unused(name))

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
    what = "inputs of unused spares" if used else "spare inputs"
    return problems, f"{checked} {what} on {len(driven)} tie nets, which carry nothing else"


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


def check_outputs(layout, masters, spare_names, what="spare"):
    problems = []
    open_count = 0
    chained = 0
    for name in sorted(spare_names):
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
    return problems, f"no {what} output drives anything ({open_count} unconnected, {chained} flip-flops " \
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


def chain_path(layout, name, pin):
    """Buffers and scan inputs that a flip-flop output reaches along its chain, and its other loads"""
    buffers, inputs, others = set(), set(), set()
    net = layout.pins.get(name, {}).get(pin)
    pending = [(instance, load) for instance, load in layout.nets.get(net, ()) if (instance, load) != (name, pin)]
    for _ in range(CLOCK_DEPTH * 4):
        if not pending:
            return buffers, inputs, others
        instance, load = pending.pop()
        master = layout.components.get(instance, ("?",))[0]
        if chain_input(layout, instance, load):
            inputs.add(f"{instance} {load}")
        elif TREE_BUFFER.match(master) and load == "A" and not instance.startswith("spare_"):
            buffers.add(instance)
            next_net = layout.pins.get(instance, {}).get("Y")
            pending += [(i, p) for i, p in layout.nets.get(next_net, ()) if (i, p) != (instance, "Y")]
        else:
            others.add(f"{instance} {load}")
    raise LayoutError(f"the chain after {name} {pin} does not end within {CLOCK_DEPTH * 4} loads")


def check_edit(layout, start, expected, used, edit):
    """The assignment, the edit and the start layout agree on the spares used and the nets"""
    problems = []
    freed = edit["freed"]
    for name in sorted(set(used) - freed):
        problems.append(f"the assignment uses {name}, which the edit does not free")
    for name in sorted(freed - set(used)):
        problems.append(f"the edit frees {name}, which the assignment does not use")
    for instance, pin in sorted(edit["connections"]):
        if instance.startswith("spare_") and instance not in used:
            problems.append(f"the edit connects {instance} {pin}, which the assignment does not use")
    for name, spare in sorted(used.items()):
        if name not in expected:
            problems.append(f"{name} is used but not in the expected listing")
        elif (spare["cluster"], spare["type"]) != (expected[name]["cluster"], expected[name]["type"]):
            problems.append(f"{name} is used as {spare['type']} of {spare['cluster']}, listed as "
                            f"{expected[name]['type']} of {expected[name]['cluster']}")
    for (instance, pin), (net, new) in sorted(edit["connections"].items()):
        if new and def_name(net) in start.nets:
            problems.append(f"the edit takes {net} as a new net for {instance} {pin}, but the start layout has it")
        elif not new and def_name(net) not in start.nets:
            problems.append(f"the edit takes {net} as an old net for {instance} {pin}, but the start layout lacks it")
        if def_name(net) not in layout.nets:
            problems.append(f"{net}, which the edit connects to {instance} {pin}, is not in the layout")
    return problems


def pin_direction(layout, masters, instance, pin):
    master = layout.components.get(instance, ("?",))[0]
    return masters.get(master, {"pins": {}})["pins"].get(pin)


def check_used(layout, start, masters, expected, used, edit):
    """Each used spare connected as the edit says, a used flip-flop on its start clock leaf and chain"""
    problems = check_edit(layout, start, expected, used, edit)
    connections = {(def_name(instance), pin): def_name(net) for (instance, pin), (net, _)
                   in edit["connections"].items()}
    ties = {spare_parts(tie)[0]: net for net, (tie, pin) in tie_nets(layout, masters).items() if spare_parts(tie)}
    counts = collections.Counter()
    for name, spare in sorted(used.items()):
        if name not in layout.components:
            continue
        master = layout.components[name][0]
        pins = spare["pins"]
        inputs = [pin for pin in pins_of(masters, master, "INPUT")
                  if not is_clock_pin(master, pin) and not is_scan_pin(master, pin)]
        outputs = pins_of(masters, master, "OUTPUT")
        for pin in sorted(set(pins) - set(inputs) - set(outputs)):
            problems.append(f"the pin map of {name} names {pin}, which is not a data pin of {master}")
        for pin in inputs:
            if pin not in pins:
                problems.append(f"the pin map of {name} leaves out its input {pin}")

        # Check each input on its edit net or on the tie
        joined = collections.defaultdict(set)
        for pin in [pin for pin in inputs if pin in pins]:
            net = layout.pins.get(name, {}).get(pin)
            if pins[pin] == "tie":
                tie = ties.get(spare["cluster"])
                if (name, pin) in connections:
                    problems.append(f"{name} {pin} stays on the tie in the pin map, but the edit connects it to "
                                    f"{connections[(name, pin)]}")
                elif tie is None:
                    problems.append(f"{name} {pin} stays on the tie, but cluster {spare['cluster']} has no tie net")
                elif net != tie:
                    problems.append(f"{name} {pin} should stay on its tie net {tie}, but is on {net}")
                else:
                    counts["tied"] += 1
                continue
            wanted = connections.get((name, pin))
            joined[pins[pin]].add(wanted)
            if wanted is None:
                problems.append(f"the edit gives {name} {pin} (gate pin {pins[pin]}) no net")
            elif net == wanted:
                counts["inputs"] += 1
            elif net in ties.values():
                problems.append(f"{name} {pin} is on its tie net {net}, but the edit connects it to {wanted}")
            else:
                problems.append(f"{name} {pin} is on {net}, but the edit connects it to {wanted}")
        for gate_pin, nets in sorted(joined.items()):
            if len(nets) > 1:
                problems.append(f"the edit puts the pins of {name} that gate pin {gate_pin} joins on "
                                f"{len(nets)} nets")

        # Check each output on its edit net, with loads
        for pin in outputs:
            wanted = connections.get((name, pin), start.pins.get(name, {}).get(pin))
            net = layout.pins.get(name, {}).get(pin)
            if wanted is None:
                problems.append(f"the edit gives {name} {pin} no net")
                continue
            if net != wanted:
                found = f"drives {net}" if net else "is unconnected"
                problems.append(f"{name} {pin} {found}, but the edit names {wanted}")
                continue
            members = set(layout.nets[net])
            drivers = sorted(f"{i} {p}" for i, p in members
                             if (i, p) != (name, pin) and pin_direction(layout, masters, i, p) == "OUTPUT")
            if drivers:
                problems.append(f"{name} {pin} drives {net} together with {sample(drivers)}")
            missing = sorted(f"{i} {p}" for (i, p), target in connections.items()
                             if target == net and (i, p) not in members)
            if missing:
                problems.append(f"{net} lacks {sample(missing)}, which the edit connects to it")
            if master.startswith("SDFH"):
                chain, loads = chain_problems(layout, start, name, pin)
                problems += chain
                counts["loads"] += loads
            elif len(members) < 2:
                problems.append(f"{name} {pin} drives {net}, which has no load")
            else:
                counts["loads"] += len(members) - 1
            counts["outputs"] += 1

        # Keep a flip-flop on its clock leaf and scan chain
        if master.startswith("SDFH"):
            counts["flops"] += 1
            for pin in ("CLK", "SI", "SE"):
                net = layout.pins.get(name, {}).get(pin)
                if net != start.pins.get(name, {}).get(pin):
                    problems.append(f"{name} {pin} is on {net}, in the start layout on "
                                    f"{start.pins.get(name, {}).get(pin)}")
    return problems, f"{len(used)} used spares connected as the edit says ({counts['inputs']} inputs on their nets, " \
                     f"{counts['tied']} left on the tie, {counts['outputs']} outputs with {counts['loads']} loads " \
                     f"beside the chains), {counts['flops']} flip-flops on their start clock leaf and chain"


def chain_problems(layout, start, name, pin):
    """A used flip-flop output reaches the next scan input of the start layout, and functional loads beside it"""
    problems = []
    start_buffers, start_inputs, start_others = chain_path(start, name, pin)
    if len(start_inputs) != 1 or start_others:
        return [f"{name} {pin} drives {sample(sorted(start_inputs | start_others)) or 'nothing'} in the start "
                f"layout, not only the next scan input"], 0
    buffers, inputs, others = chain_path(layout, name, pin)
    if inputs != start_inputs:
        problems.append(f"{name} {pin} reaches the scan inputs {sample(sorted(inputs)) or 'none'}, in the start "
                        f"layout {sample(sorted(start_inputs))}")
    if buffers != start_buffers:
        problems.append(f"the chain after {name} {pin} passes {sample(sorted(buffers)) or 'no buffer'}, in the "
                        f"start layout {sample(sorted(start_buffers)) or 'no buffer'}")
    if not others:
        problems.append(f"{name} {pin} drives only its chain, no functional load")
    return problems, len(others)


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
    parser.add_argument("--used", help="spare assignment of a metal-only ECO (with --edit and --start)")
    parser.add_argument("--edit", help="connections that the ECO makes")
    parser.add_argument("--start", help="DEF of the layout that the ECO starts from")
    args = parser.parse_args()
    eco = [args.used, args.edit, args.start]
    eco_given = any(value is not None for value in eco)

    # Read the inputs
    try:
        reach = float(args.reach)
    except ValueError:
        say(f"FAIL the reach '{args.reach}' is not a number")
        return 1
    try:
        if eco_given and not all(eco):
            raise LayoutError("--used, --edit and --start are needed together, and none may be empty")
        expected = read_expected(args.expected)
        say(f"{len(expected)} expected spares in {args.expected}")
        sites, masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        say(f"{layout.component_count} components, {len(layout.nets)} nets")
        used, edit, start = {}, None, None
        if eco_given:
            used = read_used(args.used)
            edit = read_edit(args.edit)
            say(f"{len(used)} spares used in {args.used}, {len(edit['connections'])} connections in {args.edit}")
            say(f"reading the start layout {args.start}")
            start = Layout(args.start)
    except LayoutError as error:
        say(f"FAIL {error}")
        return 1

    # Run each item, and fail one that cannot run
    check = Check()
    spare_names = {name for name in expected if name in layout.components}
    unused_names = spare_names - set(used)
    items = [
        ("inventory", lambda: check_inventory(layout, expected)),
        ("ties", lambda: check_ties(layout, masters, spare_names, set(used))),
        ("clocks", lambda: check_clocks(layout, expected, spare_names)),
        ("scan", lambda: check_scan(layout, expected, spare_names)),
        ("outputs", lambda: check_outputs(layout, masters, unused_names, "unused spare" if used else "spare")),
    ]
    if used:
        items.append(("used", lambda: check_used(layout, start, masters, expected, used, edit)))
    items += [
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
    if used:
        say(f"PASS {len(expected)} spares in {len(clusters)} clusters, {len(used)} used as the edit says, the others "
            f"tied off, all clocked from their trees and on scan chains, reach {reach:.1f} um")
    else:
        say(f"PASS {len(expected)} spares in {len(clusters)} clusters, tied off, clocked from their trees, on "
            f"scan chains and driving nothing else, reach {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
