#!/usr/bin/env python3
"""Timing models against the flat block"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Port, clock and bits of each row
ROWS = [
    ("wr_data", "clk", "in"),
    ("rr_data", "clk", "in"),
    ("da_abort", "clk", "in"),
    ("hsel", "hclk", "in"),
    ("hwdata", "hclk", "in"),
    ("scan_in", "clk", "in"),
    ("scan_in", "hclk", "in"),
    ("dw_data", "clk", "out"),
    ("tu_state", "clk", "out"),
    ("rmw_ready", "clk", "out"),
    ("hrdata", "hclk", "out"),
    ("scan_out", "clk", "out"),
    ("scan_out", "hclk", "out"),
]
PORTS = {port for port, _, _ in ROWS}
KINDS = {"in": ("setup", "hold"), "out": ("clock_to_output_max", "clock_to_output_min")}
WORST = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min}


class CheckError(Exception):
    pass


def bus_of(bit):
    return bit.split("[")[0]


def read_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty {what} {path}")
    with open(path) as handle:
        return handle.read()


def sdc_settings(path):
    """Cell derates and output loads of the mode, from its written constraints"""
    derate = {}
    loads = {}
    for line in read_file(path, "constraints").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_timing_derate" and "get_lib_cells" not in line and "-net_delay" not in words:
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derate[side] = float(words[-1])
        elif words[0] == "set_load":
            match = re.search(r"set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+\[get_ports (?:\{([^}]+)\}|(\S+))\]", line)
            if match:
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))
    for side in ("early", "late"):
        if side not in derate:
            raise CheckError(f"no {side} cell derate in {path}")
    return derate, loads


def model_times(path, derate, loads):
    """Worst arc of each bit and clock at zero port slew, and every bit of the checked ports. The writer
    leaves the derates out of its delay arcs and the reading tool applies them, while its check arcs carry
    them already."""
    library = liberty.parse(read_file(path, "timing model"))
    templates = liberty.templates(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    times = {}
    bits = set()
    for pin in pins:
        bit = pin.name()
        if bus_of(bit) not in PORTS:
            continue
        bits.add(bit)
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "")
            tables = {group.kind: liberty.Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                value = max(tables[name].at(**point) for name in ("rise_constraint", "fall_constraint") if name in tables)
                name = kind.split("_")[0]
            elif kind == "rising_edge":
                if bit not in loads:
                    raise CheckError(f"no set_load on {bit} in the constraints")
                capacitance = float(pin.attributes.get("capacitance", "0")) + loads[bit]
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
                delays = [tables[name].at(**point) for name in ("cell_rise", "cell_fall") if name in tables]
                if "sdf_cond" in timing.attributes:
                    name, value = "clock_to_output_min", min(delays) * derate["early"]
                else:
                    name, value = "clock_to_output_max", max(delays) * derate["late"]
            else:
                continue
            key = (bit, clock, name)
            times[key] = WORST[name](times.get(key, value), value)
    return times, bits


def flat_times(path):
    """Worst flat figure of each bit and clock, and every bit that was timed. A bit without a timed path on
    a side is listed with "none", and the last line gives the number of bits."""
    times = {}
    bits = set()
    count = None
    for number, line in enumerate(read_file(path, "flat timing").splitlines(), 1):
        if line.startswith("# bits "):
            count = int(line.split()[2])
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[2] not in WORST:
            raise CheckError(f"{path} line {number} is not 'bit clock kind ps': {line!r}")
        bit, clock, kind, value = words
        bits.add(bit)
        if value == "none":
            continue
        key = (bit, clock, kind)
        times[key] = WORST[kind](times.get(key, float(value)), float(value))
    if count is None:
        raise CheckError(f"{path} has no bit count, so it may be cut short")
    if count != len(bits):
        raise CheckError(f"{path} lists {len(bits)} bits but counts {count}")
    return times, bits


def examples(bits):
    names = sorted(bits)
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of mauve_rmw_MODE_CORNER.lib and mauve_rmw_MODE.sdc")
    parser.add_argument("--flat", required=True, help="folder of flat_MODE_CORNER.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest optimistic difference, ps")
    parser.add_argument("--pessimistic-tolerance", type=float, default=25.0, help="largest pessimistic difference, ps")
    parser.add_argument("--report", help="copy of the table")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    header = (f"{'port':<10} {'clock':<5} {'mode':<5} {'corner':<6} {'kind':<20} {'bits':>5} {'model ps':>9} "
              f"{'flat ps':>9} {'largest bit':<14} {'diff ps':>8}")
    say(header)
    say("-" * len(header))
    rows = {(port, clock, kind) for port, clock, direction in ROWS for kind in KINDS[direction]}
    largest = None
    for mode in args.modes:
        try:
            derate, loads = sdc_settings(os.path.join(args.views, f"mauve_rmw_{mode}.sdc"))
        except CheckError as error:
            failures.append(str(error))
            continue
        for corner in args.corners:
            try:
                library = os.path.join(args.views, f"mauve_rmw_{mode}_{corner}.lib")
                model, model_bits = model_times(library, derate, loads)
                flat, flat_bits = flat_times(os.path.join(args.flat, f"flat_{mode}_{corner}.txt"))
            except (CheckError, ValueError, KeyError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue

            # Require the same bits on both sides and no figure outside the rows
            if model_bits - flat_bits:
                failures.append(f"{mode} {corner}: bits of the model not timed flat: "
                                f"{examples(model_bits - flat_bits)}")
            if flat_bits - model_bits:
                failures.append(f"{mode} {corner}: bits timed flat but not in the model: "
                                f"{examples(flat_bits - model_bits)}")
            for source, times in (("model", model), ("flat timing", flat)):
                for port, clock, kind in sorted({(bus_of(bit), clock, kind) for bit, clock, kind in times} - rows):
                    failures.append(f"{port} {kind} on {clock} ({mode}, {corner}): {source} has figures that "
                                    f"no row checks")

            for port, clock, direction in ROWS:
                for kind in KINDS[direction]:
                    model_row = {bit: value for (bit, key_clock, key_kind), value in model.items()
                                 if bus_of(bit) == port and key_clock == clock and key_kind == kind}
                    flat_row = {bit: value for (bit, key_clock, key_kind), value in flat.items()
                                if bus_of(bit) == port and key_clock == clock and key_kind == kind}
                    where = f"{port} {kind} on {clock} ({mode}, {corner})"
                    if not model_row:
                        failures.append(f"{where}: no arc in the model")
                    if not flat_row:
                        failures.append(f"{where}: no flat figure")
                    if model_row.keys() - flat_row.keys():
                        failures.append(f"{where}: bits with a model arc but no flat figure: "
                                        f"{examples(model_row.keys() - flat_row.keys())}")
                    if flat_row.keys() - model_row.keys():
                        failures.append(f"{where}: bits with a flat figure but no model arc: "
                                        f"{examples(flat_row.keys() - model_row.keys())}")
                    common = model_row.keys() & flat_row.keys()
                    if not common:
                        continue

                    # Hold every bit to the tolerance of its side
                    over = {"optimistic": [], "pessimistic": []}
                    for bit in common:
                        difference = model_row[bit] - flat_row[bit]
                        pessimistic = difference < 0 if kind == "clock_to_output_min" else difference > 0
                        side = "pessimistic" if pessimistic else "optimistic"
                        bound = args.pessimistic_tolerance if pessimistic else args.tolerance
                        if abs(difference) > bound:
                            over[side].append((abs(difference), bit, difference))
                    for side, bits in over.items():
                        if bits:
                            _, bit, difference = max(bits)
                            failures.append(f"{where}: {len(bits)} of {len(common)} bits over the {side} tolerance, "
                                            f"the most {bit} by {difference:.2f} ps")

                    bit = max(common, key=lambda name: (abs(model_row[name] - flat_row[name]), name))
                    difference = model_row[bit] - flat_row[bit]
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, bit, clock, mode, corner, kind)
                    model_worst = WORST[kind](model_row.values())
                    flat_worst = WORST[kind](flat_row.values())
                    flag = "".join(f"  {len(bits)} over, model {side}" for side, bits in over.items() if bits)
                    say(f"{port:<10} {clock:<5} {mode:<5} {corner:<6} {kind:<20} {len(common):5d} {model_worst:9.2f} "
                        f"{flat_worst:9.2f} {bit:<14} {difference:8.2f}{flag}")

    if largest:
        difference, bit, clock, mode, corner, kind = largest
        say(f"largest difference: {difference:.2f} ps at {bit} ({clock}, {kind}, {mode}, {corner}); "
            f"tolerance {args.tolerance:g} ps optimistic, {args.pessimistic_tolerance:g} ps pessimistic, on every bit")
    for failure in failures:
        say(f"model_check: FAIL {failure}")
    if not failures:
        say("model_check: PASS")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
