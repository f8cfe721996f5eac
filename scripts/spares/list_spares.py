#!/usr/bin/env python3
"""Spare cell listing"""

import argparse
import collections
import os
import re
import statistics
import sys

SPARE_NAME = re.compile(r"^spare_(c\d+)_(?:(tie)|(\w+?)_(\d+))$")
FLOP_MASTER = re.compile(r"^SDFH")
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ROTATED = ("E", "W", "FE", "FW")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


class LayoutError(Exception):
    pass


def default_lefs():
    home = os.environ.get("FLOW_HOME", "").strip()
    if not home:
        raise LayoutError("FLOW_HOME is not set, so the cell LEFs cannot be found")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in CELL_LEFS]


def read_settings(path, names):
    """Values of plain `set NAME VALUE` lines."""
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match and match.group(1) in names:
                    values[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise LayoutError(f"{path} sets {match.group(1)} to {match.group(2)}, not a number")
    missing = [name for name in names if name not in values]
    if missing:
        raise LayoutError(f"{path} does not set {' '.join(missing)}")
    return values


def read_lefs(paths):
    """Sites and macros: size in um and, for each macro, the direction of each pin."""
    sites = {}
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            kind = name = pin = None
            definitions = False
            for line in handle:
                words = line.split()
                if not words:
                    continue

                # Property definitions name MACRO as an object type, not a macro
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if kind is None:
                    if words[0] in ("MACRO", "SITE") and len(words) > 1:
                        kind, name = words[0], words[1]
                        record = {"size": None, "pins": {}}
                        (masters if kind == "MACRO" else sites)[name] = record
                    continue
                if words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        kind = name = pin = None
                    elif words[1] == pin:
                        pin = None
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    record["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and kind == "MACRO":
                    pin = words[1]
                    record["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    record["pins"][pin] = words[1]
    if not masters:
        raise LayoutError("no macros in the LEFs")
    return sites, masters


class Layout:
    """Rows, components and net connections of a DEF, read line by line."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.component_count = 0
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        self.sections = set()
        self._read()

    def _read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise LayoutError(f"cannot read {self.path}: {error.strerror}")
        declared = {}
        section = None
        statement = []
        net = None
        routing = False
        with handle:
            for number, line in enumerate(handle, 1):
                if section == "NETS" and routing:
                    if line.rstrip().endswith(";"):
                        routing = False
                        net = None
                    continue
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        section = self._header(words, declared)
                    elif words[0] == "END" and len(words) > 1 and words[1] == section:
                        self.sections.add(section)
                        section = None
                    elif section == "COMPONENTS":
                        statement += words
                        if statement[-1] == ";":
                            self._component(statement)
                            statement = []
                    elif section == "NETS":
                        net, routing = self._net_line(words, net)
                except (IndexError, ValueError) as error:
                    raise LayoutError(f"{self.path} line {number}: cannot parse ({error})")
                except LayoutError as error:
                    raise LayoutError(f"{self.path} line {number}: {error}")
        if section is not None:
            raise LayoutError(f"{self.path} ends inside {section}")
        for needed in ("DIEAREA", "ROW", "COMPONENTS", "NETS", "DESIGN"):
            if needed not in self.sections:
                raise LayoutError(f"{self.path} has no {needed} section")
        if declared["COMPONENTS"] != self.component_count:
            raise LayoutError(f"{self.path} declares {declared['COMPONENTS']} components and holds "
                              f"{self.component_count}")
        if declared["NETS"] != len(self.nets):
            raise LayoutError(f"{self.path} declares {declared['NETS']} nets and holds {len(self.nets)}")

    def _header(self, words, declared):
        keyword = words[0]
        if keyword == "UNITS":
            self.units = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            self.sections.add("DIEAREA")
        elif keyword == "ROW":
            x, y = int(words[3]), int(words[4])
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            self.rows.append((words[2], x, y, columns, lines, step_x, step_y))
            self.sections.add("ROW")
        elif keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES",
                         "BLOCKAGES", "REGIONS", "GROUPS"):
            declared[keyword] = int(words[1])
            return keyword
        elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
            self.sections.add("DESIGN")
        return None

    def _component(self, words):
        if words[0] != "-":
            raise LayoutError(f"component statement starts with {words[0]}")
        self.component_count += 1
        name, master = words[1], words[2]
        if master.startswith("FILLER"):
            return
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in STATUSES and words[index - 1] == "+":
                status = word
                if word != "UNPLACED":
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        self.components[name] = (master, status, x, y, orient)

    def _net_line(self, words, net):
        """Connections of a net line; returns the current net and whether its routing has begun."""
        index = 0
        if words[0] == "-":
            net = words[1]
            if net in self.nets:
                raise LayoutError(f"net {net} appears twice")
            self.nets[net] = []
            index = 2
        elif net is None:
            raise LayoutError(f"net line outside a net statement: {' '.join(words[:4])}")
        while index < len(words):
            word = words[index]
            if word == "(":
                instance, pin = words[index + 1], words[index + 2]
                if instance == "*":
                    raise LayoutError(f"net {net} connects every {pin}, which this reader does not expand")
                self.nets[net].append((instance, pin))
                if instance != "PIN":
                    self.pins[instance][pin] = net
                index = words.index(")", index) + 1
            elif word == ";":
                return None, False
            elif word == "+":
                return net, not words[-1] == ";"
            else:
                raise LayoutError(f"unexpected {word} in the connections of net {net}")
        return net, False

    def size(self, masters, master):
        if master not in masters or masters[master]["size"] is None:
            raise LayoutError(f"no LEF size for {master}")
        return masters[master]["size"]

    def centre(self, masters, name):
        master, status, x, y, orient = self.components[name]
        if x is None:
            return None
        width, height = self.size(masters, master)
        if orient in ROTATED:
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2


def core_box(layout, sites):
    """Bounding box of the rows in um."""
    if not layout.rows:
        raise LayoutError(f"{layout.path} has no rows")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in layout.rows:
        if site not in sites or sites[site]["size"] is None:
            raise LayoutError(f"no LEF size for site {site}")
        width, height = sites[site]["size"]
        units = layout.units
        boxes.append((x / units, y / units, (x + (columns - 1) * step_x) / units + width,
                      (y + (lines - 1) * step_y) / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def spare_parts(name):
    """Cluster and type of a spare name, or None when it does not follow the naming."""
    match = SPARE_NAME.match(name)
    if match is None:
        return None
    return match.group(1), match.group(2) or match.group(3)


def list_spares(layout, masters):
    rows = []
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        master, status, x, y, orient = layout.components[name]
        parts = spare_parts(name) or ("?", "?")
        centre = layout.centre(masters, name)
        rows.append({"name": name, "cluster": parts[0], "type": parts[1], "master": master,
                     "centre": centre, "status": status})
    return rows


def cluster_centres(spares):
    points = collections.defaultdict(list)
    for spare in spares:
        if spare["cluster"] != "?" and spare["centre"] is not None:
            points[spare["cluster"]].append(spare["centre"])
    return {cluster: (statistics.fmean(x for x, y in found), statistics.fmean(y for x, y in found))
            for cluster, found in points.items()}


def flop_distances(layout, masters, centres):
    """Each flip-flop outside the spares with the Manhattan distance to its nearest cluster centre."""
    if not centres:
        raise LayoutError("no spare clusters to measure the reach from")
    points = list(centres.items())
    distances = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if not FLOP_MASTER.match(master) or name.startswith("spare_"):
            continue
        centre = layout.centre(masters, name)
        if centre is None:
            raise LayoutError(f"flip-flop {name} is not placed")
        best = min(points, key=lambda item: abs(item[1][0] - centre[0]) + abs(item[1][1] - centre[1]))
        distance = abs(best[1][0] - centre[0]) + abs(best[1][1] - centre[1])
        distances.append((distance, name, best[0]))
    if not distances:
        raise LayoutError("no flip-flops in the layout")
    distances.sort(reverse=True)
    return distances


def spare_area(spares, masters):
    total = 0.0
    for spare in spares:
        if spare["master"] not in masters or masters[spare["master"]]["size"] is None:
            raise LayoutError(f"no LEF size for {spare['master']} of {spare['name']}")
        width, height = masters[spare["master"]]["size"]
        total += width * height
    return total


def nearest_spacing(centres):
    spacing = []
    for cluster, (x, y) in centres.items():
        others = [abs(x - ox) + abs(y - oy) for other, (ox, oy) in centres.items() if other != cluster]
        if others:
            spacing.append(min(others))
    return spacing


def say(message):
    print(f"list_spares: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", required=True, help="listing, one spare a line")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default those of the platform")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config, ("spare_reach", "spare_pitch"))
        sites, masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        spares = list_spares(layout, masters)
        if not spares:
            raise LayoutError(f"no spare cells in {args.def_file}")
        centres = cluster_centres(spares)
        distances = flop_distances(layout, masters, centres)
        area = spare_area(spares, masters)
        low_x, low_y, high_x, high_y = core_box(layout, sites)
    except LayoutError as error:
        say(f"FAIL {error}")
        return 1

    # Write the listing
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("name\tcluster\ttype\tmaster\tx_um\ty_um\tstatus\n")
        for spare in spares:
            x, y = spare["centre"] or ("", "")
            position = f"{x:.3f}\t{y:.3f}" if spare["centre"] else "\t"
            handle.write(f"{spare['name']}\t{spare['cluster']}\t{spare['type']}\t{spare['master']}\t"
                         f"{position}\t{spare['status']}\n")
    say(f"wrote {len(spares)} spares to {args.out}")

    # Count by type, cluster and status
    by_type = collections.Counter(spare["type"] for spare in spares)
    for kind, count in sorted(by_type.items()):
        say(f"  {kind:<8} {count:5d}")
    by_cluster = collections.Counter(spare["cluster"] for spare in spares)
    smallest = min(by_cluster.items(), key=lambda item: (item[1], item[0]))
    largest = max(by_cluster.items(), key=lambda item: (item[1], item[0]))
    say(f"{len(spares)} spares in {len(by_cluster)} clusters, {smallest[1]} to {largest[1]} a cluster "
        f"({smallest[0]} has the fewest, {largest[0]} the most)")
    by_status = collections.Counter(spare["status"] for spare in spares)
    say("placement status: " + ", ".join(f"{count} {status}" for status, count in sorted(by_status.items())))
    unnamed = [spare["name"] for spare in spares if spare["cluster"] == "?"]
    if unnamed:
        say(f"{len(unnamed)} spare_* cells outside the naming, such as {unnamed[0]}")

    # Compare the clusters' spacing with the grid
    spacing = nearest_spacing(centres)
    if spacing:
        say(f"cluster pitch {settings['spare_pitch']:.1f} um set, nearest neighbour {min(spacing):.1f} to "
            f"{max(spacing):.1f} um (median {statistics.median(spacing):.1f})")
    spread = max(abs(spare["centre"][0] - centres[spare["cluster"]][0])
                 + abs(spare["centre"][1] - centres[spare["cluster"]][1])
                 for spare in spares if spare["centre"] and spare["cluster"] in centres)
    say(f"farthest spare from its cluster centre: {spread:.1f} um")

    # Measure the reach of the flip-flops
    reach = settings["spare_reach"]
    beyond = [item for item in distances if item[0] > reach]
    worst = distances[0]
    say(f"{len(distances)} flip-flops, largest distance to a cluster {worst[0]:.1f} um ({worst[1]}, "
        f"nearest {worst[2]})")
    say(f"{len(beyond)} flip-flops beyond the reach of {reach:.1f} um")
    for distance, name, cluster in beyond[:10]:
        say(f"  {name} {distance:.1f} um from {cluster}")

    # Compare the spare area with the core
    core_area = (high_x - low_x) * (high_y - low_y)
    say(f"core (row extent) {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f} um, {core_area:.0f} um2")
    say(f"spare area {area:.1f} um2, {100.0 * area / core_area:.3f}% of the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
