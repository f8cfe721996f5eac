#!/usr/bin/env python3
"""Design description of the ECO sources"""

import argparse
import json
import sys


def relocate(design, root):
    """Point every file of the design, its bench, model and spec into the copied sources."""
    moved = dict(design)
    moved["files"] = [f"{root}/{path}" for path in design["files"]]
    moved["inc"] = [f"{root}/{path}" for path in design.get("inc", [])]
    bench = dict(design["bench"])
    for key in ("files", "inc", "data"):
        bench[key] = [f"{root}/{path}" for path in bench.get(key, [])]
    moved["bench"] = bench
    for key in ("spec", "model"):
        if key in design:
            moved[key] = f"{root}/{design[key]}"
    flow = dict(design.get("flow", {}))
    if "sdc" in flow:
        flow["sdc"] = [f"{root}/{path}" for path in flow["sdc"]]
        moved["flow"] = flow
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--relocate", metavar="ROOT")
    parser.add_argument("--synth", action="store_true")
    args = parser.parse_args()
    design = json.load(open(args.design))

    # List the synthesized RTL files, the SRAM models left out
    if args.synth:
        files = [path for path in design["files"] if not path.split("/")[-2:-1] == ["macros"]]
        if not files:
            sys.exit(f"design_files: {args.design} lists no RTL files")
        print(" ".join(files))
        return

    if args.relocate:
        json.dump(relocate(design, args.relocate.rstrip("/")), sys.stdout, indent=2)
        print()


if __name__ == "__main__":
    main()
