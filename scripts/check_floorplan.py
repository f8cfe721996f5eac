#!/usr/bin/env python3
"""Floorplan and scan check of a placed design."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.005
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
CHECKS = ["utilization", "aspect", "keepouts", "pins", "orientation", "chains", "layers"]


def read_settings(config):
    """The flow's settings, as config.tcl sets them."""
    script = f"source {config}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def read_pending(path):
    """Rows of the open-items file whose key has no colon, which are the project's own checks."""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(None, 1)
            if not fields or fields[0].startswith("#") or ":" in fields[0]:
                continue
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def tcl_list(value):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", value)]


def read_lefs(paths):
    """Size, class and pins of each LEF macro; for each pin its direction and the x range of its shapes."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and name is None and not line.startswith(" "):
                name = words[1] if words[0] == "MACRO" else "site " + words[1]
                end = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "x": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["x"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == end:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0, y0, x1, y1)

    # Rows give the core
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x), int(y), int(x) + int(count) * int(step), int(y)) for _, x, y, count, _, step, _ in rows]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    wires = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        wires.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    design["nets"] = nets
    design["wire_layers"] = wires
    return design


class Checker:
    def __init__(self, design, floorplan, masters, settings, pin_edges):
        self.design = design
        self.floorplan = floorplan
        self.masters = masters
        self.settings = settings
        self.pin_edges = pin_edges
        self.units = design["units"]
        self.pending = {}
        self.results = []
        self.opened = []

    def report(self, check, ok, text):
        # A miss listed in the open items is printed as open; a listed check that passes fails, so that its row goes
        if check in self.pending:
            if ok:
                ok = False
                text += f"; listed as open but met, remove its row ({self.pending[check]})"
            else:
                self.opened.append(check)
                print(f"check_floorplan: OPEN {check}: {text} (open item: {self.pending[check]})")
                return
        self.results.append((check, ok))
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {check}: {text}")

    def um(self, value):
        return value / self.units

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if self.masters[component["master"]]["class"].startswith("BLOCK")]

    def core(self):
        rows = self.design["rows"]
        height = round(self.masters["site " + self.settings["site"]]["size"][1] * self.units)
        return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)

    def utilization(self, design):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for component in design["components"].values():
            width, height = self.masters[component["master"]]["size"]
            area += width * height
        return area / (self.um(x1 - x0) * self.um(y1 - y0))

    def check_utilization(self):
        target = float(self.settings["core_utilization"])
        floorplanned = self.utilization(self.floorplan)
        placed = self.utilization(self.design)
        self.report("utilization", abs(floorplanned - target) <= UTILIZATION_TOLERANCE,
                    f"{100 * floorplanned:.2f}% as floorplanned with scan, target {100 * target:.0f}%, "
                    f"{100 * placed:.2f}% after placement and repair")

    def check_aspect(self):
        x0, y0, x1, y1 = self.design["die"]
        aspect = (x1 - x0) / (y1 - y0)
        target = float(self.settings["die_aspect"])
        self.report("aspect", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                    f"die {self.um(x1 - x0):.3f} x {self.um(y1 - y0):.3f} um, {aspect:.4f} against {target:.4f}")

    def check_keepouts(self):
        halo = round(float(self.settings["macro_halo"]) * self.units)
        macros = {name: self.box(name) for name in self.macros()}
        faults = []
        names = sorted(macros)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = macros[first], macros[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    faults.append(f"{first} overlaps {second}")
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] or component["location"] is None:
                continue
            cell = self.box(name)
            for macro, box in macros.items():
                if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                    faults.append(f"{name} lies in the keep-out of {macro}")
        self.report("keepouts", not faults, f"{len(macros)} macros, halo {self.um(halo):.3f} um" +
                    "".join(f"\n    {fault}" for fault in faults[:10]))

    def check_pins(self):
        x0, y0, x1, y1 = self.design["die"]
        faults = []
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            expected = self.pin_edges(name)
            if pin["location"] is None:
                faults.append(f"{name} is not placed")
                continue
            x, y = pin["location"]
            sides = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
            side = min(sides, key=sides.get)
            if side != expected:
                faults.append(f"{name} is on the {side} edge, not the {expected}")
        clock = self.design["pins"].get("clk", {}).get("location")
        if clock and abs(clock[0] - (x0 + x1) / 2) > 0.02 * (x1 - x0):
            faults.append("clk is not at the middle of the south edge")
        self.report("pins", not faults, f"{len(self.design['pins'])} pins by prefix" +
                    "".join(f"\n    pin side: {fault}" for fault in faults[:10]))

    def check_orientation(self):
        channel = round(float(self.settings["macro_channel_min"]) * self.units)
        x0, y0, x1, y1 = self.core()
        macros = {name: self.box(name) for name in self.macros()}
        faults = []
        for name, box in macros.items():
            component = self.design["components"][name]
            master = self.masters[component["master"]]
            if component["orient"] not in ORIENTATIONS:
                faults.append(f"{name} is turned {component['orient']}")
                continue
            xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for x in pin["x"]]
            width = master["size"][0]
            west = max(xs) < width / 2
            if not west and min(xs) < width / 2:
                faults.append(f"{name} has pins on both edges")
                continue
            if component["orient"] in ("FN", "S"):
                west = not west
            # Free width in front of the pin edge, up to the next macro or the core's edge
            if west:
                free = box[0] - max([x0] + [b[2] for b in macros.values() if b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]])
            else:
                free = min([x1] + [b[0] for b in macros.values() if b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]]) - box[2]
            if free < channel:
                faults.append(f"{name} faces {'west' if west else 'east'} into {self.um(free):.3f} um")
        self.report("orientation", not faults, f"{len(macros)} macros in {', '.join(sorted(ORIENTATIONS.values()))}, "
                    f"pin edges facing channels of {self.um(channel):.1f} um or more" +
                    "".join(f"\n    {fault}" for fault in faults[:10]))

    def clock_of(self, inst, pins_of):
        """The port that clocks an instance, traced back through clock gates and buffers."""
        for _ in range(64):
            net = pins_of.get((inst, "CLK"))
            if net is None:
                return None
            driver = None
            for other, pin in self.design["nets"].get(net, []):
                if other == "PIN":
                    return pin
                master = self.masters[self.design["components"][other]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver = other
            if driver is None:
                return None
            inst = driver
            clock_input = "CLK" if (inst, "CLK") in pins_of else "A"
            pins_of[(inst, "CLK")] = pins_of.get((inst, clock_input))
        return None

    def check_chains(self):
        expected = int(self.settings["scan_chains"])
        first_stage = self.settings["sync_first_stage"].replace("*", "")
        pins_of = {}
        readers = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pins_of[(inst, pin)] = net
                readers.setdefault(net, []).append((inst, pin))
        flops = [name for name, component in self.design["components"].items() if component["master"].startswith("SDFH")]
        faults = []
        seen = set()
        chains = 0
        def onward(net):
            """Readers of a net, seen through buffers and inverters that repair put in."""
            found = []
            queue = [net]
            while queue:
                for inst, pin in readers.get(queue.pop(), []):
                    master = self.design["components"].get(inst, {}).get("master", "")
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        queue.append(pins_of.get((inst, "Y")))
                    else:
                        found.append((inst, pin))
            return found

        for index in range(expected):
            net = pins_of.get(("PIN", f"scan_in[{index}]"))
            members = []
            while net is not None:
                following = [inst for inst, pin in onward(net) if pin == "SI"]
                if len(following) != 1:
                    break
                members.append(following[0])
                net = pins_of.get((following[0], "QN"))
            if ("PIN", f"scan_out[{index}]") not in onward(net):
                faults.append(f"chain {index} does not reach scan_out[{index}]")
                continue
            chains += 1
            clocks = {self.clock_of(inst, pins_of) for inst in members}
            if None in clocks or len(clocks) != 1:
                faults.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            if members and first_stage in members[-1]:
                faults.append(f"chain {index} ends on a synchronizer's first stage {members[-1]}")
            repeated = seen.intersection(members)
            if repeated:
                faults.append(f"chain {index} repeats {sorted(repeated)[0]}")
            seen.update(members)
        missing = len(flops) - len(seen)
        if missing:
            faults.append(f"{missing} scan flip-flops are on no chain")
        self.report("chains", not faults and chains == expected,
                    f"{chains} of {expected} chains stitched over {len(seen)} of {len(flops)} scan flip-flops" +
                    "".join(f"\n    {fault}" for fault in faults[:10]))

    def check_layers(self):
        top = int(self.settings["signal_layers"].split("-")[1].lstrip("M"))
        pin_layers = {pin["layer"] for pin in self.design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
        high = sorted(layer for layer in pin_layers | self.design["wire_layers"] if layer and int(layer.lstrip("M")) > 7)
        self.report("layers", top <= 7 and not high,
                    f"signals on {self.settings['signal_layers']}, pins on {', '.join(sorted(filter(None, pin_layers)))}" +
                    (f", signal shapes on {', '.join(high)}" if high else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan with scan, for utilization; default the placed DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--pending", help="open-items file whose rows without a colon name this script's checks")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["sram_lefs"])
    masters = read_lefs(lefs)
    print(f"check_floorplan: reading {args.def_path}")
    design = read_def(args.def_path)
    floorplan = read_def(args.floorplan) if args.floorplan else design

    spec = importlib.util.spec_from_file_location("pins", os.path.join(os.path.dirname(args.config), "pins.py"))
    pins = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(pins)

    checker = Checker(design, floorplan, masters, settings, pins.edge_of)
    checker.pending = {key: reason for key, reason in read_pending(args.pending).items() if key in CHECKS}
    for check in args.only.split(","):
        getattr(checker, f"check_{check}")()
    failed = sum(not ok for _, ok in checker.results)
    print(f"check_floorplan: {len(checker.results) - failed} passed, {len(checker.opened)} open, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
