#!/usr/bin/env python3
"""Functional patch between two syntheses"""

import argparse
import hashlib
import json
import random
import sys
import time
from collections import Counter, defaultdict

from netlist import Netlist, compile_function, read_liberty

PATTERN_SET = 8192
# Pattern sets: name and, for the single-bit sources, how many extra random words bias them high or low
PATTERN_SETS = (("uniform", 0), ("low_values", 0), ("high", 2), ("low", 2))
PATTERNS = PATTERN_SET * len(PATTERN_SETS)
SMALL_BITS = 6
CLOCK_PINS = {"CLK", "clk"}


def log(message):
    print(f"find_patch: {message}", flush=True)


class Design:
    """A netlist with its drivers, sources and endpoints, simulated on random words"""

    def __init__(self, path, cells):
        started = time.time()
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                sys.exit(f"find_patch: {path}: no Liberty view of {instance.cell}")
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"find_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    sys.exit(f"find_patch: {path}: pin {instance.cell}/{pin} has no direction")
        self.inputs = set(self.netlist.inputs)
        self.registers = {name for name, instance in self.netlist.instances.items()
                          if cells[instance.cell].sequential and not cells[instance.cell].macro
                          and instance.cell.startswith("DFF")}
        self.gates = {name for name, instance in self.netlist.instances.items()
                      if cells[instance.cell].sequential and instance.cell.startswith("ICG")}
        self.macros = {name for name, instance in self.netlist.instances.items() if cells[instance.cell].macro}
        others = [name for name, instance in self.netlist.instances.items() if cells[instance.cell].sequential
                  and name not in self.registers and name not in self.gates and name not in self.macros]
        if others:
            sys.exit(f"find_patch: {path}: sequential cells of no known kind: {others[:5]}")
        log(f"read {path}: {len(self.netlist.instances)} cells, {len(self.registers)} flip-flops, "
            f"{len(self.gates)} clock gates, {len(self.macros)} SRAMs in {time.time() - started:.1f} s")

    def instance(self, name):
        return self.netlist.instances[name]

    def is_source(self, net):
        """Ports, the outputs of registers, clock gates and SRAMs start the logic."""
        if net in self.inputs and net not in self.driver:
            return True
        driver = self.driver.get(net)
        return driver is not None and self.cells[self.instance(driver[0]).cell].sequential

    def source_key(self, net):
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        return ("output", name, pin)

    def endpoints(self):
        """Data inputs of flip-flops, clock gates and SRAMs, and output ports"""
        found = {}
        for name in sorted(self.registers | self.gates | self.macros):
            instance = self.instance(name)
            for pin in self.cells[instance.cell].inputs():
                if pin in CLOCK_PINS:
                    continue
                if pin in instance.pins:
                    found[("input", name, pin)] = instance.pins[pin]
                else:
                    for bit_pin, net in instance.pins.items():
                        if bit_pin.startswith(pin + "["):
                            found[("input", name, bit_pin)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = port
        return found

    def clock_of(self, name):
        """Clock port and clock gate of a register, clock gate or SRAM"""
        pins = self.instance(name).pins
        net = pins.get("CLK", pins.get("clk"))
        gate = ""
        while net is not None and net in self.driver:
            driver, pin = self.driver[net]
            instance = self.instance(driver)
            if instance.cell.startswith("ICG"):
                gate = gate or driver
                net = instance.pins.get("CLK")
            elif instance.cell.startswith(("BUF", "INV")):
                net = instance.pins.get("A")
            else:
                return ("", gate)
        return (net or "", gate)

    def order(self, roots):
        """Combinational gates in the fan-in of the nets, inputs before outputs"""
        ordered = []
        seen = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in seen and not expanded:
                    continue
                if self.is_source(net) or net not in self.driver:
                    seen.add(net)
                    continue
                name = self.driver[net][0]
                if expanded:
                    if name not in seen:
                        seen.add(name)
                        ordered.append(name)
                    seen.add(net)
                    continue
                if name in seen:
                    seen.add(net)
                    continue
                stack.append((net, True))
                instance = self.instance(name)
                for pin in self.cells[instance.cell].inputs():
                    if pin in instance.pins and instance.pins[pin] not in seen:
                        stack.append((instance.pins[pin], False))
        return ordered

    def simulate(self, roots, words):
        """Random words on the sources and a structural hash, for every net in the fan-in of the roots"""
        values = {}
        shapes = {}
        compiled = {}
        for name in self.order(roots):
            instance = self.instance(name)
            cell = self.cells[instance.cell]
            pins = cell.inputs()
            arguments = []
            shape_parts = []
            for pin in pins:
                net = instance.pins.get(pin)
                if net is None:
                    sys.exit(f"find_patch: {name}/{pin} is unconnected")
                if net not in values:
                    values[net] = words(self.source_key(net)) if self.is_source(net) else None
                    shapes[net] = hash(self.source_key(net))
                    if values[net] is None:
                        sys.exit(f"find_patch: net {net} has no driver")
                arguments.append(values[net])
                shape_parts.append((pin, shapes[net]))
            for output, expression in cell.functions.items():
                key = (instance.cell, output)
                if key not in compiled:
                    compiled[key] = compile_function(expression, pins)
                net = instance.pins.get(output)
                if net is not None:
                    values[net] = compiled[key](arguments)
                    shapes[net] = hash((instance.cell.split("_")[0], output, tuple(shape_parts)))
        for net in roots:
            if net not in values:
                values[net] = words(self.source_key(net)) if self.is_source(net) or net not in self.driver else None
                shapes[net] = hash(self.source_key(net))
        return values, shapes


def bus_bit(key):
    """The bus, bit and polarity that a source stands for: a port bit, or a register or SRAM output bit"""
    if key[0] == "port":
        name, inverted = key[1], False
    else:
        name, inverted = key[1] if key[2] in ("Q", "QN") else f"{key[1]}/{key[2]}", key[2] == "QN"
    base, bracket, rest = name.partition("[")
    if not bracket:
        return name, None, inverted
    digits = rest.split("]", 1)[0]
    suffix = rest.split("]", 1)[1] if "]" in rest else ""
    if not digits.isdigit():
        return name, None, inverted
    return base + "[]" + suffix, int(digits), inverted


def random_words(key):
    """One random bit a pattern for every source, in sets of PATTERN_SET patterns: uniform bits; then low
    values on every bus (bits 0 to SMALL_BITS-1 random, the rest 0), so that address decodes and counts
    near zero are reached, with the single-bit sources uniform, mostly high and mostly low"""
    bus, bit, inverted = bus_bit(key)
    words = 0
    for number, (name, bias) in enumerate(PATTERN_SETS):
        seed = hashlib.blake2b(repr((key, name)).encode(), digest_size=16).digest()
        generator = random.Random(seed)
        if name == "uniform" or bit is None:
            word = generator.getrandbits(PATTERN_SET)
            for _ in range(bias):
                word = (word | generator.getrandbits(PATTERN_SET)) if name == "high" else \
                    (word & generator.getrandbits(PATTERN_SET))
        elif bit < SMALL_BITS:
            bit_seed = hashlib.blake2b(repr((bus, name, bit)).encode(), digest_size=16).digest()
            word = random.Random(bit_seed).getrandbits(PATTERN_SET)
        else:
            word = 0
        if inverted and name != "uniform" and bit is not None:
            word ^= (1 << PATTERN_SET) - 1
        words |= word << (number * PATTERN_SET)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read the cells' functions and both netlists
    cells = read_liberty(args.lib)
    log(f"read {len(cells)} cells from {len(args.lib)} Liberty files")
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    mask = (1 << PATTERNS) - 1

    # Simulate both netlists from the same words on same-named sources
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_values, old_shapes = old.simulate(list(dict.fromkeys(old_ends.values())), random_words)
    new_values, new_shapes = new.simulate(list(dict.fromkeys(new_ends.values())), random_words)
    log(f"simulated {PATTERNS} patterns on {len(old_ends)} and {len(new_ends)} endpoints")

    # Compare endpoint by endpoint, and the clock of every register
    changed = []
    shape_only = []
    for key, net in new_ends.items():
        if key not in old_ends:
            continue
        old_net = old_ends[key]
        if (old_values[old_net] & mask) != (new_values[net] & mask):
            changed.append(key)
        elif old_shapes[old_net] != new_shapes[net]:
            shape_only.append(key)
    added = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)

    # An endpoint that reads an added flip-flop has changed, however rarely the patterns reach it
    reached = {net for name in added for pin, net in new.instance(name).pins.items()
               if new.cells[new.instance(name).cell].direction(pin) == "output"}
    frontier = list(reached)
    while frontier:
        net = frontier.pop()
        for name, pin in new.loads.get(net, []):
            instance = new.instance(name)
            if new.cells[instance.cell].sequential:
                continue
            for out_pin, out_net in instance.pins.items():
                if new.cells[instance.cell].direction(out_pin) == "output" and out_net not in reached:
                    reached.add(out_net)
                    frontier.append(out_net)
    for key, net in new_ends.items():
        if key not in old_ends or key in changed:
            continue
        if net in reached:
            changed.append(key)
            if key in shape_only:
                shape_only.remove(key)
            log(f"endpoint {' '.join(key[1:])} reads an added flip-flop and is taken as changed")
    for kind, old_set, new_set in (("clock gates", old.gates, new.gates), ("SRAMs", old.macros, new.macros)):
        if old_set != new_set:
            sys.exit(f"find_patch: {kind} differ ({sorted(old_set ^ new_set)[:5]}); the layout edit takes flip-flops alone")
    reclocked = [name for name in sorted(old.registers & new.registers) if old.clock_of(name) != new.clock_of(name)]
    if reclocked:
        sys.exit(f"find_patch: registers moved to another clock: {reclocked[:5]}")
    log(f"{len(changed)} endpoints changed, {len(shape_only)} equal in function with another structure, "
        f"{len(added)} flip-flops added, {len(removed)} removed")

    # Collect the new netlist's fan-in of the changed endpoints and of the added registers' inputs
    roots = [new_ends[key] for key in changed]
    for name in added:
        instance = new.instance(name)
        roots += [net for pin, net in instance.pins.items() if pin not in CLOCK_PINS and pin != "QN"]
    patch_gates = new.order(list(dict.fromkeys(roots)))
    patch_cells = added + patch_gates

    # Sort the nets of the patch: driven inside it, or taken from the layout
    inside = set(patch_cells)
    nets = {}
    for name in patch_cells:
        for pin, net in new.instance(name).pins.items():
            if pin in CLOCK_PINS or net in nets:
                continue
            driver = new.driver.get(net)
            if driver and driver[0] in inside:
                nets[net] = {"kind": "new", "driver": driver[0], "pin": driver[1]}
            elif driver is None and net in new.inputs:
                nets[net] = {"kind": "port", "port": net}
            elif driver and driver[0] in new.registers:
                nets[net] = {"kind": "register", "instance": driver[0], "pin": driver[1]}
            elif driver and driver[0] in new.macros:
                nets[net] = {"kind": "sram", "instance": driver[0], "pin": driver[1]}
            else:
                sys.exit(f"find_patch: net {net} of the patch comes from {driver}")

    # Give each register and gate of the patch its clock domain, through the endpoints it feeds
    domains = {}
    for name in added:
        port, gate = new.clock_of(name)
        domains[name] = {port}
    for key in changed:
        if key[0] == "input":
            domain = {new.clock_of(key[1])[0]}
        else:
            leaves = set()
            for name in new.order([key[1]]):
                for net in new.instance(name).pins.values():
                    driver = new.driver.get(net)
                    if driver and driver[0] in new.registers:
                        leaves.add(new.clock_of(driver[0])[0])
            domain = leaves
        for name in new.order([new_ends[key]]):
            domains.setdefault(name, set()).update(domain)
    for name in added:
        for pin, net in new.instance(name).pins.items():
            if pin in CLOCK_PINS or pin == "QN":
                continue
            for gate in new.order([net]):
                domains.setdefault(gate, set()).update(domains[name])
    size = Counter()
    for name in patch_cells:
        label = "+".join(sorted(domains.get(name, {"none"})))
        size[(label, "flip-flops" if name in added else "cells")] += 1

    # Map each changed endpoint to the net that the patch drives
    endpoints = []
    for key in changed:
        entry = {"kind": key[0], "net": new_ends[key]}
        if key[0] == "input":
            entry.update({"instance": key[1], "pin": key[2]})
        else:
            entry["port"] = key[1]
        endpoints.append(entry)
    registers = []
    for name in added:
        port, gate = new.clock_of(name)
        instance = new.instance(name)
        registers.append({"name": name, "master": instance.cell, "clock": port, "clock_gate": gate,
                          "pins": {pin: net for pin, net in instance.pins.items() if pin not in CLOCK_PINS}})
    gates = [{"name": name, "master": new.instance(name).cell, "pins": new.instance(name).pins} for name in patch_gates]
    patch = {
        "old": args.old, "new": args.new, "patterns": PATTERNS,
        "changed_endpoints": endpoints,
        "equal_in_function_other_structure": len(shape_only),
        "added_registers": registers,
        "removed_registers": [{"name": name, "clock": old.clock_of(name)[0]} for name in removed],
        "size": {f"{domain} {kind}": count for (domain, kind), count in sorted(size.items())},
        "gates": gates,
        "nets": nets,
    }
    json.dump(patch, open(f"{args.out}/patch.json", "w"), indent=1)

    # Write the readable report
    lines = [f"Patch from {args.old} to {args.new}", "",
             f"Endpoints compared: {len(set(old_ends) & set(new_ends))} ({PATTERNS} random patterns, "
             "same words on same-named registers, ports and SRAM outputs)",
             f"Endpoints changed: {len(changed)}",
             f"Endpoints equal in function with another structure: {len(shape_only)}",
             f"Flip-flops added: {len(added)}", f"Flip-flops removed: {len(removed)}", "",
             "Patch size by clock domain:"]
    for (domain, kind), count in sorted(size.items()):
        lines.append(f"  {domain:10s} {kind:11s} {count}")
    lines.append(f"  {'total':10s} {'cells':11s} {len(patch_gates)}")
    lines.append(f"  {'total':10s} {'flip-flops':11s} {len(added)}")
    lines += ["", "Changed endpoints:"]
    for key in changed:
        lines.append("  " + " ".join(key[1:]) + ("" if key[0] == "input" else " (output port)"))
    lines += ["", "Added flip-flops:"]
    for entry in registers:
        lines.append(f"  {entry['name']}  {entry['master']}  clock {entry['clock']}"
                     + (f" behind {entry['clock_gate']}" if entry["clock_gate"] else ""))
    lines += ["", "Removed flip-flops:"] + [f"  {name}" for name in removed] + [""]
    open(f"{args.out}/patch.txt", "w").write("\n".join(lines))
    log(f"wrote {args.out}/patch.txt and patch.json: {len(patch_gates)} cells, {len(added)} flip-flops "
        f"in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
