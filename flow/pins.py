#!/usr/bin/env python3
"""Pin edges by port group.

The pin placement of RTL freeze was made from these groups and spans, and is kept since in
flow/pins_frozen.tsv. The floorplan check still reads the groups to judge each pin's edge.
"""

import re
import sys

# Ports by edge and group, each group listed in order along its edge (west and east from north to south,
# south from west to east). A pattern is a regular expression on the port's name without its bit index.
EDGES = {
    "west": [
        ["wr_valid", "wr_tile", "wr_seq", "wr_be", "wr_data"],
        ["rr_valid", "rr_seq", "rr_poison", "rr_data"],
        ["rmw_ready", "rmw_reread_valid", "rmw_reread_seq"],
    ],
    "east": [
        ["dw_valid", "dw_beat", "dw_last", "dw_poison", "dw_replay", "dw_tile", "dw_seq", "dw_data"],
        ["tu_valid", "tu_tile", "tu_state"],
        ["da_abort", "da_abort_seq"],
    ],
    "south": [
        ["rst_n"],
        ["clk"],
        ["hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout",
         "hrdata", "hresp"],
        ["scan_en", "scan_in", "scan_out"],
        ["bist_start", "bist_done", "bist_fail"],
    ],
}

# Share of each edge that its groups fill, from the start of the edge, as (begin, end)
SPANS = {
    "west": [(0.03, 0.50), (0.50, 0.95), (0.95, 0.99)],
    "east": [(0.03, 0.90), (0.90, 0.95), (0.95, 0.99)],
    "south": [(0.44, 0.49), (0.50, 0.50), (0.55, 0.85), (0.85, 0.93), (0.93, 0.98)],
}

OPENROAD_EDGE = {"west": "left", "east": "right", "south": "bottom", "north": "top"}


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def edge_of(port):
    for edge, groups in EDGES.items():
        for group in groups:
            if base_name(port) in group:
                return edge
    return None


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    ports = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", pins_section, re.S | re.M):
        if "+ USE SIGNAL" in match.group(2) or "+ USE CLOCK" in match.group(2) or "+ USE" not in match.group(2):
            ports.append(match.group(1).replace("\\", ""))
    return die, ports


def main():
    def_path, tcl_path = sys.argv[1], sys.argv[2]
    (x0, y0, x1, y1), ports = read_def(def_path)
    print(f"pins: {len(ports)} ports on a die of {x1 - x0:.3f} x {y1 - y0:.3f} um")
    loose = [port for port in ports if edge_of(port) is None]
    if loose:
        sys.exit(f"pins: no edge for {' '.join(loose)}")

    lines = []
    for edge, groups in EDGES.items():
        length = (y1 - y0) if edge in ("west", "east") else (x1 - x0)
        for group, (begin, end) in zip(groups, SPANS[edge]):
            members = [port for port in ports if base_name(port) in group]
            members.sort(key=lambda port: (group.index(base_name(port)), bit_index(port)))
            if edge in ("west", "east"):
                # Regions count from the south, and the groups are listed from the north
                members.reverse()
                begin, end = 1 - end, 1 - begin
            names = " ".join("{" + port + "}" for port in members)
            if begin == end:
                position = x0 + begin * length
                for port in members:
                    lines.append(f"place_pin -pin_name {port} -layer $pin_layer_vertical "
                                 f"-location {{{position:.3f} {y0:.3f}}} -force_to_die_boundary")
                continue
            region = f"{OPENROAD_EDGE[edge]}:{begin * length:.3f}-{end * length:.3f}"
            lines.append(f"set_io_pin_constraint -region {region} -pin_names {{{names}}}")
            lines.append(f"set_io_pin_constraint -group -order -pin_names {{{names}}}")
            print(f"pins: {len(members):4d} on the {edge} edge, {region}")

    with open(tcl_path, "w") as tcl:
        tcl.write("# Pin edges, written by flow/pins.py\n\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
