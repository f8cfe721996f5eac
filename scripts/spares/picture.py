#!/usr/bin/env python3
"""Picture of the spare clusters over a final layout"""

import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from list_spares import Layout, LayoutError, default_lefs, read_lefs, spare_parts  # noqa: E402

SRAM_LEFS = ["fakeram7_64x256.lef", "fakeram7_256x32.lef", "fakeram7_128x64.lef"]
BACKGROUND = (0, 0, 0)
LOGIC = (90, 90, 90)
SRAM = (60, 110, 60)
COLOURS = {"gate": (255, 210, 0), "ff_clk": (255, 60, 200), "ff_hclk": (0, 200, 255)}


def say(message):
    print(f"spare_picture: {message}", flush=True)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    try:
        lefs = default_lefs()
        lefs += [os.path.join(os.path.dirname(lefs[0]), name) for name in SRAM_LEFS]
        sites, masters = read_lefs(lefs)
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
    except LayoutError as error:
        say(f"FAIL {error}")
        return 1

    # Paint the die: logic cells, then SRAMs, then the spares on top, enlarged to be seen
    units = layout.units
    x0, y0, x1, y1 = layout.die
    scale = 1.0 / (args.resolution * units)
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x, y, w, h, colour, grow=0):
        left = max(int((x - x0) * scale) - grow, 0)
        right = min(int((x + w - x0) * scale) + 1 + grow, width)
        top = max(height - 1 - int((y + h - y0) * scale) - grow, 0)
        bottom = min(height - int((y - y0) * scale) + grow, height)
        image[top:bottom, left:right] = colour

    counts = {kind: 0 for kind in COLOURS}
    spares = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None or master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in masters:
            continue
        size_x, size_y = masters[master]["size"]
        w, h = size_x * units, size_y * units
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if master.startswith("fakeram"):
            box(x, y, w, h, SRAM)
        elif name.startswith("spare_"):
            spares.append((name, x, y, w, h))
        else:
            box(x, y, w, h, LOGIC)
    for name, x, y, w, h in spares:
        parts = spare_parts(name)
        if not parts or parts[1] == "tie":
            continue
        kind = parts[1] if parts[1] in ("ff_clk", "ff_hclk") else "gate"
        box(x, y, w, h, COLOURS[kind], grow=2)
        counts[kind] += 1
    if counts["gate"] == 0:
        say("FAIL no spare cell in the layout")
        return 1

    write_png(args.output, image)
    say(f"{counts['gate']} spare gates, {counts['ff_clk']} clk and {counts['ff_hclk']} hclk spare flip-flops "
        f"drawn into {args.output} ({width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
