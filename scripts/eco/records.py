#!/usr/bin/env python3
"""ECO records: cells and wires against the start, chains, timing, violations and run times"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

FILL = re.compile(r"^FILLER")


def read_def(path):
    """Components by name (master, place, orient) and a digest of each net's wiring"""
    print(f"records: reading {path}", flush=True)
    components = {}
    wiring = {}
    grid = hashlib.blake2b(digest_size=12)
    upper_signal = 0
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section == "SPECIALNETS" and not stripped.startswith("END "):
                grid.update(stripped.encode())
                continue
            if stripped.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*)", text)
                if match:
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                    components[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            else:
                match = re.match(r"- (\S+)", text)
                if match:
                    routed = text.find("+ ROUTED")
                    body = text[routed:] if routed >= 0 else ""
                    wiring[match.group(1)] = hashlib.blake2b(body.encode(), digest_size=12).digest() if body else b""
                    upper_signal += len(re.findall(r"\b(M8|M9)\b", body))
    return components, wiring, grid.digest(), upper_signal


def first_number(path, pattern):
    text = open(path).read()
    found = re.findall(pattern, text)
    if not found:
        sys.exit(f"records: no '{pattern}' in {path}")
    return found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare cells and wires with the start, fill aside
    start_cells, start_wires, start_grid, _ = read_def(args.start)
    final_cells, final_wires, final_grid, upper_signal = read_def(args.final)
    start_logic = {name: value for name, value in start_cells.items() if not FILL.match(value[0])}
    final_logic = {name: value for name, value in final_cells.items() if not FILL.match(value[0])}
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(final_logic) & set(start_logic)
    resized = sorted(name for name in kept if final_logic[name][0] != start_logic[name][0])
    moved = sorted(name for name in kept if final_logic[name][1] != start_logic[name][1])
    rerouted = sorted(name for name in final_wires if final_wires[name] != start_wires.get(name))
    fill = (sum(1 for value in start_cells.values() if FILL.match(value[0])),
            sum(1 for value in final_cells.values() if FILL.match(value[0])))

    # Collect timing, chains, violations and run times from the stages
    eco = args.eco
    timing = {}
    for path in sorted(glob.glob(f"{args.out}/timing_*.txt")):
        match = re.match(r"(\S+) setup (\S+) ps \(slow\) hold (\S+) ps", open(path).read())
        if not match:
            sys.exit(f"records: unreadable timing in {path}")
        timing[match.group(1)] = {"setup_ps": float(match.group(2)), "hold_ps": float(match.group(3))}
    for mode in ("func", "shift"):
        for side in ("start", "eco"):
            if f"{side}_{mode}" not in timing:
                sys.exit(f"records: no timing of {side} in mode {mode}")
    chains = {}
    for side, path in (("start", f"{args.out}/chains_start.txt"), ("eco", f"{eco}/final/chains.txt")):
        for line in open(path):
            match = re.match(r"chain\s+(\d+)\s+(\d+) flip-flops\s+last (\S+)\s+(.*)", line)
            if match:
                chains.setdefault(int(match.group(1)), {})[side] = int(match.group(2))
                if side == "eco":
                    chains[int(match.group(1))]["status"] = match.group(4)
    violations = {
        "route": int(first_number(f"{eco}/route/route.log", r"detailed route: (\d+) violations")),
        "repair": int(first_number(f"{eco}/repair/repair.log", r"repair round \d+: (\d+) violations"))
        if re.search(r"repair round \d+: \d+ violations", open(f"{eco}/repair/repair.log").read()) else None,
    }
    times = {}
    for path in sorted(glob.glob(f"{eco}/*/time.txt")) + sorted(glob.glob(f"{eco}/final/gds_time.txt")):
        match = re.search(r"^\S+ (\S+): done in (\d+) s", open(path).read())
        if match:
            times[match.group(1)] = int(match.group(2))
    patch = json.load(open(f"{eco}/patch/patch.json"))

    records = {
        "cells_added": len(added), "cells_removed": len(removed), "cells_resized": len(resized),
        "cells_moved": len(moved), "nets_rerouted": len(rerouted),
        "power_grid_unchanged": start_grid == final_grid, "signal_wires_on_m8_m9": upper_signal, "fill_cells": {"start": fill[0], "eco": fill[1]},
        "patch": patch["size"], "chains": chains, "timing": timing, "drc_violations": violations, "run_time_s": times,
        "added": added, "removed": removed, "resized": resized, "moved": moved, "rerouted": rerouted,
    }
    json.dump(records, open(f"{args.out}/records.json", "w"), indent=1)

    # Write the readable records and the lists for the picture
    lines = [f"{args.name} records against {args.start}", "",
             f"Cells added      {len(added)}", f"Cells removed    {len(removed)}",
             f"Cells resized    {len(resized)}", f"Cells moved      {len(moved)}",
             f"Nets rerouted    {len(rerouted)}", f"Fill cells       {fill[0]} before, {fill[1]} after",
             f"Power grid       {'unchanged' if start_grid == final_grid else 'CHANGED'}",
             f"Signal wires on M8 and M9: {upper_signal}", "",
             "Worst slack (ps)       setup slow   hold fast"]
    for mode in ("func", "shift"):
        for side in ("start", "eco"):
            entry = timing[f"{side}_{mode}"]
            lines.append(f"  {mode:5s} {side:6s}       {entry['setup_ps']:9.1f}   {entry['hold_ps']:9.1f}")
    lines += ["", "Scan chains            start     eco"]
    for chain in sorted(chains):
        entry = chains[chain]
        lines.append(f"  chain {chain:2d}         {entry.get('start', 0):6d}  {entry.get('eco', 0):6d}  {entry.get('status', '')}")
    lines += ["", f"Router violations after the ECO route: {violations['route']}, after repair: "
              f"{violations['repair'] if violations['repair'] is not None else 'no repair round'}", "", "Run time (s)"]
    lines += [f"  {step:8s} {seconds}" for step, seconds in times.items()]
    open(f"{args.out}/records.txt", "w").write("\n".join(lines) + "\n")
    for name, items in (("added_cells", added), ("resized_cells", resized), ("moved_cells", moved),
                        ("rerouted_nets", rerouted)):
        open(f"{args.out}/{name}.txt", "w").write("".join(item + "\n" for item in items))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
