#!/usr/bin/env python3
"""Patch cones for spare cells"""

import argparse
import json
import re
import sys
import time
from collections import Counter

import numpy

from find_patch import CLOCK_PINS, PATTERNS, Design, random_words
from netlist import Netlist, compile_function, read_liberty

# Cells of the layout that carry no logic
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
# A net is taken as equal to another only if both values occur often enough in the patterns
MIN_EACH = 64
MASK = (1 << PATTERNS) - 1


def log(message):
    print(f"spare_patch: {message}", flush=True)


def read_layout(path, cells):
    netlist = Netlist(path)
    dropped = [name for name, instance in netlist.instances.items() if instance.cell.startswith(PHYSICAL)]
    for name in dropped:
        del netlist.instances[name]
    design = Design.__new__(Design)
    design.netlist = netlist
    design.cells = cells
    design.driver = {}
    design.loads = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            sys.exit(f"spare_patch: {path}: no Liberty view of {instance.cell}")
        for pin, net in instance.pins.items():
            direction = cell.direction(pin)
            if direction == "output":
                if net in design.driver:
                    sys.exit(f"spare_patch: {path}: net {net} has two drivers")
                design.driver[net] = (instance.name, pin)
            elif direction == "input":
                design.loads.setdefault(net, []).append((instance.name, pin))
    design.inputs = set(netlist.inputs)
    sequential = {name for name, instance in netlist.instances.items() if cells[instance.cell].sequential}
    design.macros = {name for name in sequential if cells[netlist.instances[name].cell].macro}
    design.gates = {name for name in sequential if netlist.instances[name].cell.startswith("ICG")}
    design.registers = sequential - design.macros - design.gates
    log(f"read {path}: {len(netlist.instances)} cells without {len(dropped)} fill and tap cells, "
        f"{len(design.registers)} flip-flops")
    return design


def popular(value):
    ones = bin(value & MASK).count("1")
    return MIN_EACH <= ones <= PATTERNS - MIN_EACH


def words_of(value):
    return numpy.frombuffer((value & MASK).to_bytes(PATTERNS // 8, "little"), dtype="<u8")


def pair_terms(literals, names, required, mask):
    """Pairs of literals whose AND equals the required value wherever the mask is set"""
    required_ones = required & mask
    covering = numpy.nonzero(numpy.all((required_ones & ~literals) == 0, axis=1))[0]
    found = []
    if len(covering) > 3000:
        covering = covering[:3000]
    block = literals[covering]
    for position, first in enumerate(covering):
        both = block[position + 1:] & literals[first]
        good = numpy.nonzero(numpy.all(((both ^ required) & mask) == 0, axis=1))[0]
        for index in good[:1]:
            found.append((names[first], names[covering[position + 1 + index]]))
        if found:
            break
    return found


def verilog_name(net, prefix="w_"):
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_function(expression, pins, names):
    """A Liberty function as a Verilog expression of the given net names"""
    text = expression
    for token in sorted(set(re.findall(r"\w+", text)), key=len, reverse=True):
        if token in pins:
            text = re.sub(rf"\b{token}\b", names[pins.index(token)], text)
    text = text.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"(\w+|\([^()]*\))'", r"~\1", text)
    text = re.sub(r"(\w+)\s+(?=[\w~(])", r"\1 & ", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of the patch finder")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read both netlists and simulate them on the same words
    cells = read_liberty(args.lib)
    patch = json.load(open(args.patch))
    new = Design(args.new, cells)
    layout = read_layout(args.layout, cells)
    layout_ends = layout.endpoints()
    layout_values, _ = layout.simulate(list(dict.fromkeys(layout_ends.values())), random_words)
    roots = [entry["net"] for entry in patch["changed_endpoints"]]
    for register in patch["added_registers"]:
        roots += [net for pin, net in register["pins"].items() if pin not in CLOCK_PINS and pin != "QN"]
    new_values, _ = new.simulate(list(dict.fromkeys(roots)), random_words)
    log(f"simulated {PATTERNS} patterns on {len(layout_values)} layout nets and {len(new_values)} new nets")

    # Index the layout's logic nets by value, and by complement, leaving out the spares and their ties
    by_value = {}
    for net, value in layout_values.items():
        if value is None or not popular(value):
            continue
        driver = layout.driver.get(net)
        if driver and (driver[0].startswith("spare_") or driver[0] in layout.gates):
            continue
        by_value.setdefault(value & MASK, []).append(net)
    for value, nets in by_value.items():
        nets.sort(key=lambda net: (not layout.is_source(net), len(net), net))
        # A spare must not meet an input port without the port's buffer
        if any(net not in layout.inputs for net in nets):
            by_value[value] = [net for net in nets if net not in layout.inputs]
    log(f"{len(by_value)} distinct values on the layout's nets")

    def equal_in_layout(net):
        """The layout nets that carry a new net's value, and whether they carry its complement"""
        value = new_values.get(net)
        if value is None or not popular(value):
            return None
        if value & MASK in by_value:
            return by_value[value & MASK], False
        if ~value & MASK in by_value:
            return by_value[~value & MASK], True
        return None

    # Sources of the new netlist that the layout must give: ports, flip-flops, SRAM outputs
    added_outputs = {}
    for register in patch["added_registers"]:
        for pin, net in register["pins"].items():
            if cells[register["master"]].direction(pin) == "output":
                added_outputs[net] = (register["name"], pin)

    def source_in_layout(net):
        if net in added_outputs:
            return None
        if net in new.inputs and net not in new.driver:
            return net if net in layout.inputs else None
        name, pin = new.driver[net]
        instance = layout.netlist.instances.get(name)
        return instance.pins.get(pin) if instance else None

    # The cone of a new net down to layout nets of equal value, sources and added flip-flops
    cut_cache = {}

    def cut(net):
        if net not in cut_cache:
            if net in added_outputs:
                cut_cache[net] = ("added", net)
            elif new.is_source(net) or net not in new.driver:
                layout_net = source_in_layout(net)
                if layout_net is None:
                    sys.exit(f"spare_patch: source {net} of the new netlist is not in the layout")
                value = layout_values.get(layout_net)
                same = [other for other in (by_value.get(value & MASK, []) if value is not None else []) if other != layout_net]
                # A spare on an input port would meet it without the port's buffer, so it taps a buffered copy
                if layout_net in layout.inputs and same:
                    cut_cache[net] = ("layout", same, False)
                else:
                    cut_cache[net] = ("layout", [layout_net] + same, False)
            else:
                found = equal_in_layout(net)
                cut_cache[net] = ("layout", found[0], found[1]) if found else None
        return cut_cache[net]

    def cone(net, gates):
        """Add the gates that build a net above its cuts; returns nothing"""
        stack = [net]
        while stack:
            current = stack.pop()
            if cut(current) is not None:
                continue
            name = new.driver[current][0]
            if name in gates:
                continue
            gates.add(name)
            instance = new.instance(name)
            for pin in cells[instance.cell].inputs():
                stack.append(instance.pins[pin])

    # Per changed endpoint, the cheapest of: the new cone, or the old value joined with one new or layout net
    chosen = {}
    gates = set()
    cone_costs = {}

    def extra_cost(net):
        """New gates and the wires into them from the layout: each input costs about a gate's wire"""
        if net not in cone_costs:
            trial = set()
            cone(net, trial)
            fresh = trial - gates
            inputs_used = {pin_net for name in fresh for pin, pin_net in new.instance(name).pins.items()
                           if cells[new.instance(name).cell].direction(pin) == "input" and cut(pin_net) is not None}
            cone_costs[net] = len(fresh) + len(inputs_used) + (0 if fresh else 1)
        return cone_costs[net]

    forms = {
        "or": lambda old, term: old | term,
        "or_not": lambda old, term: old | ~term,
        "and": lambda old, term: old & term,
        "and_not": lambda old, term: old & ~term,
        "xor": lambda old, term: old ^ term,
    }
    pool_roots = []
    buses = {entry["port"].split("[")[0] for entry in patch["changed_endpoints"] if entry["kind"] == "port"}
    pool_roots += [port for port in layout.netlist.outputs if port.split("[")[0] in buses]
    modules = {entry["instance"].rsplit(".", 1)[0] for entry in patch["changed_endpoints"] if entry["kind"] == "input"}
    for name in sorted(layout.registers):
        if name.rsplit(".", 1)[0] in modules:
            pool_roots += [net for pin, net in layout.netlist.instances[name].pins.items() if pin == "D"]
    pair_pool = set()
    for net in pool_roots:
        pair_pool.add(net)
        for name in layout.order([net]):
            pair_pool.update(net for pin, net in layout.netlist.instances[name].pins.items() if pin not in CLOCK_PINS)
    pair_pool = sorted(net for net in pair_pool if net in layout_values and layout_values[net] is not None
                       and popular(layout_values[net]) and not net.startswith("spare_") and net not in layout.inputs)
    log(f"{len(pair_pool)} layout nets near the changed endpoints for two-net terms")
    endpoints = []
    for entry in patch["changed_endpoints"]:
        if entry["kind"] == "input":
            instance = layout.netlist.instances.get(entry["instance"])
            old_net = instance.pins.get(entry["pin"]) if instance else None
            label = f"{entry['instance']}/{entry['pin']}"
        inverted_endpoint = False
        if entry["kind"] == "port":
            old_net = entry["port"]
            label = entry["port"]
            # A port keeps its driving inverter or buffer, as every port has one, and the patch drives its input
            driver = layout.driver.get(old_net)
            driver_cell = layout.netlist.instances[driver[0]] if driver else None
            if driver_cell is not None and driver_cell.cell.startswith(("INV", "BUF")) and "A" in driver_cell.pins:
                inverted_endpoint = driver_cell.cell.startswith("INV")
                old_net = driver_cell.pins["A"]
                log(f"{label}: its driver {driver[0]} stays, and the patch drives its input")
                entry = dict(entry, kind="input", instance=driver[0], pin="A")
                label = f"{driver[0]}/A"
        if old_net is None or old_net not in layout_values:
            sys.exit(f"spare_patch: changed endpoint {label} is not in the layout")
        target = (~new_values[entry["net"]] if inverted_endpoint else new_values[entry["net"]]) & MASK
        old_value = layout_values[old_net] & MASK
        cone_costs.clear()
        best = ("direct", None, extra_cost(entry["net"]))
        candidates = [(nets[0], 0) for nets in by_value.values()]
        fan_in = set()
        cone(entry["net"], fan_in)
        candidates += [(new.instance(name).pins[pin], 1) for name in sorted(fan_in)
                       for pin in new.instance(name).pins if cells[new.instance(name).cell].direction(pin) == "output"]
        for net, kind in candidates:
            value = (layout_values if kind == 0 else new_values)[net]
            if value is None:
                continue
            for form, join in forms.items():
                if join(old_value, value) & MASK != target:
                    continue
                cost = 2 + (1 if kind == 0 else extra_cost(net))
                if cost < best[2]:
                    best = (form, (net, "layout" if kind == 0 else "new"), cost)
        # Then two nets of the layout, or one and an added flip-flop, ANDed with either polarity
        if best[2] > 5:
            pool = [net for net in pair_pool if layout_values.get(net) is not None]
            names = [(net, False) for net in pool] + [(net, True) for net in pool]
            names += [(net, inverted) for net in added_outputs for inverted in (False, True)]
            rows = [words_of(layout_values[net]) for net in pool]
            rows += [~row for row in rows]
            rows += [words_of(~random_words(("output",) + added_outputs[net]) if inverted
                              else random_words(("output",) + added_outputs[net])) for net, inverted in names[2 * len(pool):]]
            literals = numpy.vstack(rows)
            for form in ("or", "and_not", "and", "or_not"):
                if form in ("or", "or_not") and (old_value & ~target) & MASK:
                    continue
                if form in ("and", "and_not") and (target & ~old_value) & MASK:
                    continue
                mask = words_of(~old_value if form in ("or", "or_not") else old_value)
                required = words_of(target if form in ("or", "and") else ~target)
                for polarity, wanted in (("and", required), ("nand", ~required)):
                    found = pair_terms(literals, names, wanted, mask)
                    if found and best[2] > 5:
                        best = (form, ("pair", polarity, found[0]), 5)
                    # Or a layout net and a net of the new netlist, which brings its own cone
                    layout_literals = literals[:2 * len(pool)]
                    for name in sorted(fan_in):
                        instance = new.instance(name)
                        for pin, net in instance.pins.items():
                            if cells[instance.cell].direction(pin) != "output" or new_values.get(net) is None:
                                continue
                            for inverted in (False, True):
                                other = words_of(~new_values[net] if inverted else new_values[net])
                                if numpy.any(wanted & mask & ~other):
                                    continue
                                good = numpy.nonzero(numpy.all(((layout_literals ^ wanted) & mask & other) == 0, axis=1))[0]
                                if len(good) == 0:
                                    continue
                                cost = 3 + extra_cost(net)
                                if cost < best[2]:
                                    best = (form, ("mixed", polarity, (names[good[0]], (net, inverted))), cost)
                    # Or two layout nets and an added flip-flop
                    for index in range(2 * len(pool), len(names)):
                        third = literals[index]
                        if best[2] <= 7 or numpy.any(wanted & mask & ~third):
                            continue
                        found = pair_terms(literals[:2 * len(pool)], names, wanted, mask & third)
                        if found:
                            best = (form, ("pair", polarity, found[0] + (names[index],)), 7)
        form, term, cost = best
        if form == "direct":
            cone(entry["net"], gates)
        elif term[0] == "mixed":
            cone(term[2][1][0], gates)
        elif term[0] != "pair" and term[1] == "new":
            cone(term[0], gates)
        chosen[label] = {"endpoint": entry, "old_net": old_net, "form": form, "term": term, "cost": cost,
                         "inverted": inverted_endpoint, "target": target}
        endpoints.append(label)
        log(f"{label}: {form}" + (f" with {term}" if term else "") + f", about {cost} gates")
    for register in patch["added_registers"]:
        for pin, net in register["pins"].items():
            if pin in CLOCK_PINS or cells[register["master"]].direction(pin) != "input":
                continue
            cone(net, gates)

    # Write the patch as a module: layout nets and added flip-flop outputs in, endpoints and flip-flop inputs out
    inputs = {}
    lines = []
    assigns = []

    def use_cut(net):
        found = cut(net)
        if found[0] == "added":
            name = verilog_name(net, "f_")
            inputs[name] = {"kind": "added", "register": added_outputs[net][0], "pin": added_outputs[net][1]}
            return name
        _, layout_nets, inverted = found
        name = verilog_name(layout_nets[0], "l_")
        inputs[name] = {"kind": "layout", "net": layout_nets[0], "equivalents": layout_nets}
        return f"~{name}" if inverted else name

    def net_name(net):
        return use_cut(net) if cut(net) is not None else verilog_name(net)

    wires = set()
    for name in sorted(gates):
        instance = new.instance(name)
        cell = cells[instance.cell]
        pins = cell.inputs()
        operands = [net_name(instance.pins[pin]) for pin in pins]
        for output, expression in cell.functions.items():
            net = instance.pins.get(output)
            if net is None:
                continue
            wires.add(verilog_name(net))
            assigns.append(f"  assign {verilog_name(net)} = {verilog_function(expression, pins, operands)};")
    outputs = {}
    for label in endpoints:
        entry = chosen[label]
        port = verilog_name(label, "out_")
        old_name = verilog_name(entry["old_net"], "l_")
        if entry["form"] != "direct":
            inputs[old_name] = {"kind": "layout", "net": entry["old_net"], "equivalents": [entry["old_net"]]}
        if entry["form"] == "direct":
            expression = ("~" if entry["inverted"] else "") + net_name(entry["endpoint"]["net"])
        else:
            if entry["term"][0] == "mixed":
                _, polarity, ((layout_net, layout_inverted), (new_net, new_inverted)) = entry["term"]
                name = verilog_name(layout_net, "l_")
                inputs[name] = {"kind": "layout", "net": layout_net,
                                "equivalents": by_value.get(layout_values[layout_net] & MASK, [layout_net])}
                parts = [f"~{name}" if layout_inverted else name,
                         f"~{net_name(new_net)}" if new_inverted else net_name(new_net)]
                term_kind = "pair"
                term = f"({' & '.join(parts)})" if polarity == "and" else f"~({' & '.join(parts)})"
            elif entry["term"][0] == "pair":
                _, polarity, literals_used = entry["term"]
                parts = []
                for net, inverted in literals_used:
                    if net in added_outputs:
                        name = verilog_name(net, "f_")
                        inputs[name] = {"kind": "added", "register": added_outputs[net][0], "pin": added_outputs[net][1]}
                    else:
                        name = verilog_name(net, "l_")
                        inputs[name] = {"kind": "layout", "net": net, "equivalents": by_value.get(layout_values[net] & MASK, [net])}
                    parts.append(f"~{name}" if inverted else name)
                term_net, term_kind = None, "pair"
                term = f"({' & '.join(parts)})" if polarity == "and" else f"~({' & '.join(parts)})"
            else:
                term_net, term_kind = entry["term"]
            if term_kind == "pair":
                pass
            elif term_kind == "layout":
                term = verilog_name(term_net, "l_")
                inputs[term] = {"kind": "layout", "net": term_net, "equivalents": by_value[layout_values[term_net] & MASK]}
            else:
                term = net_name(term_net)
            expression = {"or": f"{old_name} | {term}", "or_not": f"{old_name} | ~{term}",
                          "and": f"{old_name} & {term}", "and_not": f"{old_name} & ~{term}",
                          "xor": f"{old_name} ^ {term}"}[entry["form"]]
        assigns.append(f"  assign {port} = {expression};")
        outputs[port] = {**entry["endpoint"], "endpoint_kind": entry["endpoint"]["kind"], "kind": "endpoint", "label": label,
                         "old_net": entry["old_net"], "form": entry["form"]}
    for register in patch["added_registers"]:
        for pin, net in register["pins"].items():
            if pin in CLOCK_PINS or cells[register["master"]].direction(pin) != "input":
                continue
            port = verilog_name(f"{register['name']}/{pin}", "out_")
            assigns.append(f"  assign {port} = {net_name(net)};")
            outputs[port] = {"kind": "register", "register": register["name"], "pin": pin}
    ports = sorted(inputs) + sorted(outputs)
    lines.append("module mauve_rmw_patch (" + ", ".join(ports) + ");")
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output {name};" for name in sorted(outputs)]
    lines += [f"  wire {name};" for name in sorted(wires - set(inputs))]
    lines += assigns
    lines.append("endmodule")
    open(f"{args.out}/cone.v", "w").write("\n".join(lines) + "\n")

    # Record what the layout edit needs, with the values that check the mapped cone
    record = {"inputs": inputs, "outputs": outputs, "gates_before_mapping": len(gates),
              "endpoints": {label: {k: v for k, v in chosen[label].items() if k not in ("endpoint", "target")}
                            for label in endpoints}}
    json.dump(record, open(f"{args.out}/cone.json", "w"), indent=1)
    values = {name: format(layout_values[entry["net"]] & MASK, "x") for name, entry in inputs.items()
              if entry["kind"] == "layout"}
    for name, entry in inputs.items():
        if entry["kind"] == "added":
            values[name] = format(random_words(("output", entry["register"], entry["pin"])) & MASK, "x")
    for port, entry in outputs.items():
        if entry["kind"] == "endpoint":
            values[port] = format(chosen[entry["label"]]["target"], "x")
        else:
            register = next(r for r in patch["added_registers"] if r["name"] == entry["register"])
            values[port] = format(new_values[register["pins"][entry["pin"]]] & MASK, "x")
    json.dump(values, open(f"{args.out}/cone_values.json", "w"))
    kinds = Counter(new.instance(name).cell for name in gates)
    log(f"cone: {len(gates)} gates of the new netlist ({dict(kinds)}), {len(inputs)} inputs, "
        f"{len(outputs)} outputs, in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
