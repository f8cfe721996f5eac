#!/usr/bin/env python3
"""Abstract LEF with whole-die obstructions, for the check self-test"""

import argparse
import re
import sys

LAYERS = [name for n in range(1, 8) for name in (f"M{n}", f"V{n}")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF to start from")
    parser.add_argument("out", help="LEF with M1 to M7 and V1 to V7 each one whole-die rectangle")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not obs:
        print(f"whole_die_obstruction: FAIL no SIZE or OBS in {args.lef}")
        sys.exit(1)

    # Keep the other layers' shapes as they are, and put the die on each signal layer and cut
    kept = []
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        if layer not in LAYERS:
            kept.append(line)
    die = f"      RECT 0 0 {size.group(1)} {size.group(2)} ;"
    blocks = [line for name in LAYERS for line in (f"    LAYER {name} ;", die)]
    with open(args.out, "w") as handle:
        handle.write(text[:obs.start()] + "\n".join(["  OBS"] + blocks + kept + ["  END"]) + "\n" + text[obs.end():])
    print(f"whole_die_obstruction: wrote {args.out} with M1 to M7 and V1 to V7 over the whole die")


if __name__ == "__main__":
    main()
