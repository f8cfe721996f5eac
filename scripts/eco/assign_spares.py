#!/usr/bin/env python3
"""Spare assignment of a mapped patch"""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

from find_patch import PATTERNS
from netlist import Netlist, compile_function, read_liberty

# Spare type of each cell that a patch may use
SPARE_TYPES = {
    "INVx2_ASAP7_75t_R": "inv", "BUFx2_ASAP7_75t_R": "buf", "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2", "AOI21x1_ASAP7_75t_R": "aoi21", "OAI21x1_ASAP7_75t_R": "oai21",
    "XOR2x1_ASAP7_75t_R": "xor2", "AO22x1_ASAP7_75t_R": "mux2",
}
REFINE_PASSES = 8
# Spare types that can stand in for a gate, with each spare input's source: a pin of the gate, or "tie" to
# leave it on the cluster's tie (low). An exact type costs nothing extra; a stand-in costs SUBSTITUTE_UM of wire.
STAND_INS = {
    "inv": [("inv", {"A": "A"}), ("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"}),
            ("oai21", {"A1": "A", "A2": "A", "B": "A"}), ("aoi21", {"A1": "A", "A2": "A", "B": "A"})],
    "buf": [("buf", {"A": "A"}), ("mux2", {"A1": "A", "A2": "A", "B1": "tie", "B2": "tie"}),
            ("xor2", {"A": "A", "B": "tie"})],
    "nand2": [("nand2", {"A": "A", "B": "B"}), ("oai21", {"A1": "A", "A2": "A", "B": "B"}),
              ("aoi21", {"A1": "A", "A2": "B", "B": "tie"})],
    "nor2": [("nor2", {"A": "A", "B": "B"}), ("aoi21", {"A1": "A", "A2": "A", "B": "B"})],
    "aoi21": [("aoi21", {"A1": "A1", "A2": "A2", "B": "B"})],
    "oai21": [("oai21", {"A1": "A1", "A2": "A2", "B": "B"})],
    "xor2": [("xor2", {"A": "A", "B": "B"})],
    "mux2": [("mux2", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
}
SUBSTITUTE_UM = 4.0


def log(message):
    print(f"assign_spares: {message}", flush=True)


def read_def_places(path, wanted_instances, wanted_pins):
    """Centres of the wanted components and of the wanted ports' pins, in um"""
    places = {}
    pins = {}
    section = None
    units = 1000
    pending_pin = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
            break
        elif section == "components" and line.lstrip().startswith("-"):
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted_instances:
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "pins":
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                pending_pin = start.group(1).replace("\\", "")
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed and pending_pin in wanted_pins:
                pins[pending_pin] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return places, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True, help="the patch mapped onto spare types")
    parser.add_argument("--cone", required=True, help="cone.json of the patch cone")
    parser.add_argument("--patch", required=True, help="patch.json of the patch finder")
    parser.add_argument("--values", required=True, help="the cone's input and output values")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--spares", required=True, help="listing of the spares in the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="the plan's reach in um")
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)

    def cells_output(master, pin):
        return cells[master].direction(pin) == "output"
    cone = json.load(open(args.cone))
    patch = json.load(open(args.patch))
    registers = {}
    for register in patch["added_registers"]:
        outputs = [pin for pin in register["pins"] if cells_output(register["master"], pin)]
        registers[register["name"]] = {"clock": register["clock"], "output": outputs[0] if len(outputs) == 1 else "+".join(outputs)}
    mapped = Netlist(args.mapped)
    gates = mapped.instances

    # Check the mapped cone against the new netlist's values, on the patterns of the patch finder
    values = {name: int(text, 16) for name, text in json.load(open(args.values)).items()}
    known = {name: values[name] for name in mapped.inputs}
    pending = dict(gates)
    while pending:
        progress = False
        for name, instance in list(pending.items()):
            cell = cells[instance.cell]
            pins = cell.inputs()
            if any(instance.pins[pin] not in known for pin in pins):
                continue
            for output, expression in cell.functions.items():
                if output in instance.pins:
                    known[instance.pins[output]] = compile_function(expression, pins)([known[instance.pins[pin]] for pin in pins])
            del pending[name]
            progress = True
        if not progress:
            sys.exit(f"assign_spares: the mapped patch has a loop or an undriven input at {sorted(pending)[:3]}")
    mask = (1 << PATTERNS) - 1
    for port in mapped.outputs:
        if port not in known:
            sys.exit(f"assign_spares: output {port} of the mapped patch is not driven")
        if (known[port] ^ values[port]) & mask:
            sys.exit(f"assign_spares: the mapped patch gives {port} another value than the new netlist")
    unknown = [gate.cell for gate in gates.values() if gate.cell not in SPARE_TYPES]
    if unknown:
        sys.exit(f"assign_spares: cells of no spare type in the mapped patch: {sorted(set(unknown))}")
    need = Counter(SPARE_TYPES[gate.cell] for gate in gates.values())
    log(f"mapped patch checked against the new netlist on every pattern: {len(gates)} gates, {dict(need)}")

    # The layout's drivers of the cone's inputs, and its endpoints
    layout = Netlist(args.layout)
    layout_cells = {name: instance for name, instance in layout.instances.items()}
    driver_of = {}
    loads_of = defaultdict(list)
    for name, instance in layout.instances.items():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if cell.direction(pin) == "output":
                driver_of[net] = (name, pin)
            else:
                loads_of[net].append((name, pin))

    # Spares in the start layout
    spares = list(csv.DictReader(open(args.spares), delimiter="\t"))
    free_flops = defaultdict(list)
    for spare in spares:
        if spare["type"].startswith("ff_"):
            free_flops[spare["type"][3:]].append(spare)

    wanted = set()
    wanted_pins = set()
    for entry in cone["inputs"].values():
        for net in entry.get("equivalents", []):
            if net in driver_of:
                wanted.add(driver_of[net][0])
            else:
                wanted_pins.add(net)
            wanted.update(name for name, _ in loads_of.get(net, []))
            if net in layout.outputs:
                wanted_pins.add(net)
    for entry in cone["outputs"].values():
        if entry["kind"] == "endpoint" and entry["endpoint_kind"] == "input":
            wanted.add(entry["instance"])
        elif entry["kind"] == "endpoint":
            wanted_pins.add(entry["port"])
            if entry["port"] in driver_of:
                wanted.add(driver_of[entry["port"]][0])
    places, port_places = read_def_places(args.def_file, wanted, wanted_pins)
    sizes = read_lef_sizes(args.lef)

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_place(net):
        if net in driver_of:
            return centre(driver_of[net][0])
        if net in port_places:
            return port_places[net]
        sys.exit(f"assign_spares: no place for net {net}")

    def net_pins(net):
        """Where an existing net can be tapped: its driver, its loads and its port"""
        points = [net_place(net)] + [centre(name) for name, _ in loads_of.get(net, []) if name in places]
        if net in port_places:
            points.append(port_places[net])
        return points

    def nearest_pin(nets, point):
        return min(((distance(pin, point), pin, net) for net in nets for pin in net_pins(net)))

    # Fixed points: each cone input at its nearest equivalent driver (chosen later), each output at its endpoint
    fixed = {}
    for port, entry in cone["outputs"].items():
        if entry["kind"] == "endpoint" and entry["endpoint_kind"] == "input":
            fixed[port] = centre(entry["instance"])
        elif entry["kind"] == "endpoint":
            fixed[port] = port_places[entry["port"]]

    # Choose the flip-flop first: the free fabric spare flip-flop nearest the patch's endpoints
    added = {name: entry for name, entry in cone["inputs"].items() if entry["kind"] == "added"}
    register_outputs = [port for port, entry in cone["outputs"].items() if entry["kind"] == "register"]
    flop_for = {}
    if register_outputs:
        middle = (sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed))
        for port in register_outputs:
            register = cone["outputs"][port]["register"]
            clock = cone["outputs"][port].get("clock") or registers[register]["clock"]
            if registers[register]["output"] != "QN":
                sys.exit(f"assign_spares: {register} has output {registers[register]['output']}, and spare flip-flops have QN alone")
            if not free_flops[clock]:
                sys.exit(f"assign_spares: no free spare flip-flop on clock {clock} for {register}")
            best = min(free_flops[clock], key=lambda spare: distance((float(spare["x_um"]), float(spare["y_um"])), middle))
            free_flops[clock].remove(best)
            flop_for[register] = best
            fixed[port] = (float(best["x_um"]), float(best["y_um"]))
            for name, entry in added.items():
                if entry["register"] == register:
                    fixed[name] = fixed[port]
            log(f"{register} takes {best['name']} at ({best['x_um']}, {best['y_um']})")

    # Nets of the mapped patch, each with its gate pins and fixed points
    members = defaultdict(list)
    for name, instance in gates.items():
        for pin, net in instance.pins.items():
            members[net].append((name, pin))
    equivalents = {name: entry["equivalents"] for name, entry in cone["inputs"].items() if entry["kind"] == "layout"}
    for name, nets in equivalents.items():
        fixed.setdefault(name, net_place(nets[0]))

    def point_of(net, near):
        """A fixed point of a patch net: an existing net is tapped at its pin nearest the gate"""
        if net in equivalents and near is not None:
            return nearest_pin(equivalents[net], near)[1]
        return fixed[net]

    # Solve from two starts, each gate at the mean of its fixed pins or all at the endpoints' mean, and keep
    # the one with less new wire
    endpoint_points = [point for port, point in fixed.items() if port in cone["outputs"]]
    centre_point = (sum(p[0] for p in endpoint_points) / len(endpoint_points),
                    sum(p[1] for p in endpoint_points) / len(endpoint_points))
    best_solution = None
    for start in ("pins", "centre"):
        # Place each gate at the mean of what it connects to, then give it the nearest free spare of its type
        position = {}
        for name in gates:
            points = [fixed[net] for net in gates[name].pins.values() if net in fixed]
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points and start == "pins" else centre_point
        free = defaultdict(list)
        for spare in spares:
            if spare["type"] in SPARE_TYPES.values():
                free[spare["type"]].append(spare)

        def neighbours(name):
            points = []
            for net in gates[name].pins.values():
                if net in fixed:
                    points.append(point_of(net, position.get(name)))
                for other, _ in members[net]:
                    if other != name and position.get(other) is not None:
                        points.append(position[other])
            return points

        for _ in range(20):
            for name in gates:
                points = neighbours(name)
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def spare_point(spare):
            return (float(spare["x_um"]), float(spare["y_um"]))

        def options(name):
            """Free spares that can build a gate, with their extra cost"""
            kind = SPARE_TYPES[gates[name].cell]
            found = []
            for rank, (spare_type, _) in enumerate(STAND_INS[kind]):
                found += [(spare, 0.0 if rank == 0 else SUBSTITUTE_UM) for spare in free[spare_type]]
            return found

        assigned = {}
        order = sorted(gates, key=lambda name: (len(STAND_INS[SPARE_TYPES[gates[name].cell]]), name))
        for name in order:
            choices = options(name)
            if not choices:
                sys.exit(f"assign_spares: no free spare can build {name} ({gates[name].cell})")
            best, _ = min(choices, key=lambda item: (distance(spare_point(item[0]), position[name]) + item[1], item[0]["name"]))
            free[best["type"]].remove(best)
            assigned[name] = best
            position[name] = spare_point(best)

        def penalty(name, spare):
            return 0.0 if spare["type"] == SPARE_TYPES[gates[name].cell] else SUBSTITUTE_UM

        # Wire length of a net: half-perimeter of its points
        def net_points(net):
            points = [position[name] for name, _ in members[net]]
            if net in equivalents:
                return points + [nearest_pin(equivalents[net], point)[1] for point in points]
            if net in fixed:
                points.append(fixed[net])
            return points

        def wire_length(net):
            """New wire of a net: to each spare pin from the nearest pin of an existing net, else the half-perimeter"""
            if net in equivalents:
                return max(nearest_pin(equivalents[net], position[name])[0] for name, _ in members[net])
            return half_perimeter(net_points(net))

        def half_perimeter(points):
            if len(points) < 2:
                return 0.0
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def gate_cost(name):
            return sum(wire_length(net) for net in set(gates[name].pins.values())) + penalty(name, assigned[name])

        # Refine: move a gate to a free spare of its type, or swap two gates of one type, while wire shrinks
        for _ in range(REFINE_PASSES):
            improved = False
            for name in sorted(gates):
                kind = SPARE_TYPES[gates[name].cell]
                allowed = {spare_type for spare_type, _ in STAND_INS[kind]}
                current = gate_cost(name)
                for spare, _ in options(name):
                    old_position, old_spare = position[name], assigned[name]
                    position[name], assigned[name] = spare_point(spare), spare
                    cost = gate_cost(name)
                    if cost < current - 1e-6:
                        free[spare["type"]].remove(spare)
                        free[old_spare["type"]].append(old_spare)
                        current = cost
                        improved = True
                    else:
                        position[name], assigned[name] = old_position, old_spare
                for other in sorted(gates):
                    if other == name or assigned[other]["type"] not in allowed or \
                            assigned[name]["type"] not in {t for t, _ in STAND_INS[SPARE_TYPES[gates[other].cell]]}:
                        continue
                    before = gate_cost(name) + gate_cost(other)
                    position[name], position[other] = position[other], position[name]
                    assigned[name], assigned[other] = assigned[other], assigned[name]
                    after = gate_cost(name) + gate_cost(other)
                    if after < before - 1e-6:
                        improved = True
                    else:
                        position[name], position[other] = position[other], position[name]
                        assigned[name], assigned[other] = assigned[other], assigned[name]
            if not improved:
                break

        total = sum(wire_length(net) for net in members)
        log(f"start at the {start}: {total:.1f} um of new wire")
        if best_solution is None or total < best_solution[0] - 1e-6:
            best_solution = (total, dict(position), dict(assigned), {kind: list(spares_left) for kind, spares_left in free.items()})
    _, position, assigned, free = best_solution
    free = defaultdict(list, free)

    # Take for each input the equivalent layout net whose driver lies nearest the gates that read it
    chosen_net = {}
    for name, nets in equivalents.items():
        readers = [position[gate] for gate, _ in members[name]]
        chosen_net[name] = min(nets, key=lambda net: (sum(nearest_pin([net], point)[0] for point in readers), net))
        equivalents[name] = [chosen_net[name]]

    # An output port that the patch drives keeps its net, so its old driver moves to a net of its own
    old_port_nets = {}
    for port, entry in cone["outputs"].items():
        if entry["kind"] == "endpoint" and entry["endpoint_kind"] == "port":
            old_port_nets[entry["port"]] = f"{args.prefix}_old_{re.sub(r'[^A-Za-z0-9_]', '_', entry['port'])}"

    # The edit: spare pins onto layout nets or new nets, endpoints onto the patch's nets
    def layout_net_of(net):
        """What a net of the mapped patch is in the layout"""
        if net in chosen_net and chosen_net[net] in old_port_nets:
            return {"net": old_port_nets[chosen_net[net]], "new": True}
        if net in chosen_net:
            return {"net": chosen_net[net], "new": False}
        if net in added:
            flop = flop_for[added[net]["register"]]
            instance = layout_cells[flop["name"]]
            return {"net": instance.pins["QN"], "new": False}
        return {"net": f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}", "new": True}

    connections = []
    pin_maps = {}
    for name in sorted(gates):
        spare = assigned[name]
        kind = SPARE_TYPES[gates[name].cell]
        pin_map = next(mapping for spare_type, mapping in STAND_INS[kind] if spare_type == spare["type"])
        pin_map = dict(pin_map, Y="Y")
        pin_maps[name] = pin_map
        for spare_pin, gate_pin in sorted(pin_map.items()):
            if gate_pin == "tie":
                continue
            connections.append({"instance": spare["name"], "pin": spare_pin, **layout_net_of(gates[name].pins[gate_pin])})
    endpoints = []
    for port, entry in sorted(cone["outputs"].items()):
        source = layout_net_of(port) if port in members else None
        if source is None:
            sys.exit(f"assign_spares: output {port} of the mapped patch has no driving gate")
        if entry["kind"] == "register":
            flop = flop_for[entry["register"]]
            connections.append({"instance": flop["name"], "pin": entry["pin"], **source})
        elif entry["endpoint_kind"] == "input":
            endpoints.append({"instance": entry["instance"], "pin": entry["pin"], "old_net": entry["old_net"], **source})
        else:
            endpoints.append({"port": entry["port"], "old_net": entry["old_net"],
                              "old_driver": list(driver_of.get(entry["port"], ("", ""))),
                              "old_driver_net": old_port_nets[entry["port"]], **source})

    # Wires of the patch: each net's length as a half-perimeter, and the longest pin-to-pin distance
    wires = []
    for net in sorted(members):
        points = net_points(net)
        wires.append({"net": layout_net_of(net)["net"], "length_um": round(wire_length(net), 2),
                      "pins": len(members[net]) + (0 if net in equivalents or net not in fixed else 1),
                      "existing": net in equivalents})
    long_wires = [wire for wire in wires if wire["length_um"] > args.reach]

    # Table and edit file
    rows = []
    for name in sorted(gates, key=lambda name: assigned[name]["name"]):
        spare = assigned[name]
        reach_points = [fixed[net] if net in fixed else None for net in gates[name].pins.values()]
        rows.append({"gate": name, "function": gates[name].cell.split("_")[0], "spare": spare["name"],
                     "cluster": spare["cluster"], "type": spare["type"],
                     "pins": ",".join(f"{spare_pin}={gate_pin}" for spare_pin, gate_pin in sorted(pin_maps[name].items())
                                      if spare_pin != "Y"),
                     "x_um": spare["x_um"], "y_um": spare["y_um"],
                     "distance_um": round(max(wire_length(net) for net in gates[name].pins.values()), 2)})
    for register, flop in sorted(flop_for.items()):
        port = next(port for port, entry in cone["outputs"].items() if entry["kind"] == "register" and entry["register"] == register)
        rows.append({"gate": register, "function": "flip-flop", "spare": flop["name"], "cluster": flop["cluster"],
                     "type": flop["type"], "pins": "D=D,QN=QN", "x_um": flop["x_um"], "y_um": flop["y_um"],
                     "distance_um": round(max([wire_length(port)] + [wire_length(name) for name, entry in added.items()
                                                                       if entry["register"] == register and name in members]), 2)})
    with open(f"{args.out}/assignment.tsv", "w") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    new_nets = sorted({c["net"] for c in connections + endpoints if c["new"]})
    touched = sorted({c["net"] for c in connections + endpoints if not c["new"]}
                     | {e["old_net"] for e in endpoints}
                     | {f"spare_{assigned[name]['cluster']}_low" for name in gates}
                     | ({f"spare_{flop['cluster']}_low" for flop in flop_for.values()}))
    edit = {"connections": connections, "endpoints": endpoints, "new_nets": new_nets, "touched_nets": touched,
            "used_spares": sorted({c["instance"] for c in connections}), "wires": wires,
            "flip_flops": {register: flop["name"] for register, flop in flop_for.items()}}
    json.dump(edit, open(f"{args.out}/edit.json", "w"), indent=1)
    with open(f"{args.out}/edit.txt", "w") as out:
        for name in edit["used_spares"]:
            out.write(f"free {name}\n")
        for entry in connections + endpoints:
            out.write(f"connect {entry['instance']} {entry['pin']} {entry['net']} {'new' if entry['new'] else 'old'}\n")
        for net in new_nets + touched:
            out.write(f"route {net}\n")

    # Report
    clusters = sorted({row["cluster"] for row in rows})
    log(f"{len(rows)} spares used in {len(clusters)} clusters")
    log(f"{len(new_nets)} new nets, {len(touched)} existing nets touched, "
        f"{len(new_nets) + len(touched)} nets to route")
    longest = max(wires, key=lambda wire: wire["length_um"])
    log(f"longest new wire {longest['net']} {longest['length_um']} um; {len(long_wires)} over the reach of {args.reach} um")
    for wire in sorted(long_wires, key=lambda wire: -wire["length_um"]):
        log(f"  over the reach: {wire['net']} {wire['length_um']} um, {wire['pins']} pins")


if __name__ == "__main__":
    main()
