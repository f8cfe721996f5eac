#!/usr/bin/env python3
"""Joint switching summary"""

import argparse
import sys
from pathlib import Path

CASES = [
    ("FF", "func", "hold"),
    ("FF", "shift", "hold"),
    ("SS", "func", "hold"),
    ("SS", "shift", "hold"),
    ("SS", "func", "setup"),
]
COLUMNS = ["Corner, mode, check", "One at a time", "Joint", "Endpoints worse by > 1 ps", "Largest loss", "Failing"]
HEADER = ["side", "endpoint", "start", "one_at_a_time_ps", "joint_ps", "joint_start"]


def fail(message):
    print(f"joint-summary: FAIL {message}")
    sys.exit(1)


def read_slacks(path, check):
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    with path.open() as lines:
        if next(lines, "").rstrip("\n").split("\t") != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[0] not in ("hold", "setup"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[0] != check:
                continue
            try:
                single, joint = float(fields[3]), float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack is no number")
            slacks[fields[1]] = (single, joint, fields[2])
    if not slacks:
        fail(f"{path} holds no {check} endpoint")
    return slacks


# Worst slack of each endpoint that is no port, from sign-off's timing facts
def read_signoff(path, check):
    if not path.is_file():
        fail(f"cannot read {path}")
    side = "min" if check == "hold" else "max"
    slacks = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[1] != side or fields[3] == "1":
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack is no number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path} holds no {check} slack")
    return slacks


def from_port(start):
    return "/" not in start


def summarize(slacks):
    losses = {name: single - joint for name, (single, joint, _) in slacks.items()}
    worse = [name for name, loss in losses.items() if loss > 1.0]
    return {
        "single": min(single for single, _, _ in slacks.values()),
        "joint": min(joint for _, joint, _ in slacks.values()),
        "worse": worse,
        "better": sum(1 for loss in losses.values() if loss < -1.0),
        "largest": max(losses, key=losses.get),
        "loss": max(losses.values()),
        "failing": sum(1 for _, joint, _ in slacks.values() if joint < 0.0),
        "failing_single": sum(1 for single, _, _ in slacks.values() if single < 0.0),
    }


def table(rows):
    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(COLUMNS, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of CORNER_MODE.tsv")
    parser.add_argument("--signoff-timing", type=Path, help="sign-off's timing folder, to compare with")
    parser.add_argument("--worst", type=int, default=20, help="worst endpoints to compare both ways")
    args = parser.parse_args()

    rows = []
    notes = []
    for corner, mode, check in CASES:
        label = f"{corner}, {mode}, {check}"
        path = args.dir / f"{corner}_{mode}.tsv"
        slacks = read_slacks(path, check)
        found = summarize(slacks)
        print(f"joint-summary: {label}: {len(slacks)} endpoints from {path}")
        rows.append([label, f"{found['single']:+.1f}", f"{found['joint']:+.1f}", f"{len(found['worse']):,}",
                     f"{found['loss']:.1f}", str(found["failing"])])

        # Worst endpoints both ways, and the lowest slack among those that lose
        notes.append(f"{label}:")
        notes.append(f"  largest loss at {found['largest']} ({slacks[found['largest']][0]:+.1f} to "
                     f"{slacks[found['largest']][1]:+.1f} ps)")
        single_worst = sorted(slacks, key=lambda name: (slacks[name][0], name))[:args.worst]
        joint_worst = sorted(slacks, key=lambda name: (slacks[name][1], name))[:args.worst]
        same = set(single_worst) == set(joint_worst)
        equal = all(slacks[name][0] == slacks[name][1] for name in single_worst)
        notes.append(f"  {args.worst} worst endpoints the same both ways: {'yes' if same else 'no'}, "
                     f"with equal slacks: {'yes' if equal else 'no'}")
        for kind, keep in (("from a port", True), ("between registers", False)):
            names = [name for name in found["worse"] if from_port(slacks[name][2]) == keep]
            if names:
                lowest = min(names, key=lambda name: slacks[name][1])
                notes.append(f"  lowest joint slack of those worse by > 1 ps, {kind}: {slacks[lowest][1]:+.1f} ps at "
                             f"{lowest} (from {slacks[lowest][2]})")
            else:
                notes.append(f"  none worse by > 1 ps {kind}")
        notes.append(f"  endpoints better by > 1 ps: {found['better']}, failing one at a time: {found['failing_single']}")

        # One input at a time against sign-off
        if args.signoff_timing:
            signoff = read_signoff(args.signoff_timing / mode / corner / "sta.tsv", check)
            common = set(slacks) & set(signoff)
            notes.append(f"  sign-off: {len(signoff)} endpoints, {len(common)} in common, {len(set(slacks) - common)} "
                         f"only here, {len(set(signoff) - common)} only in sign-off")
            worst_here = min(slacks[name][0] for name in slacks)
            notes.append(f"  sign-off worst {min(signoff.values()):+.2f} ps, here {worst_here:+.2f} ps")
            for kind, keep in (("from a port", True), ("between registers", False)):
                names = [name for name in common if from_port(slacks[name][2]) == keep]
                if not names:
                    continue
                gaps = {name: abs(slacks[name][0] - signoff[name]) for name in names}
                widest = max(gaps, key=gaps.get)
                notes.append(f"  against sign-off {kind}: {len(names)} endpoints, largest gap {gaps[widest]:.2f} ps "
                             f"at {widest}, {sum(1 for gap in gaps.values() if gap > 1.0)} over 1 ps, "
                             f"{sum(1 for gap in gaps.values() if gap > 0.55)} over 0.55 ps")
    if not args.signoff_timing:
        notes.append("not compared with sign-off's slacks (no sign-off timing folder given)")

    lines = ["Results, in ps", ""] + table(rows) + [""] + notes
    (args.dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"joint-summary: wrote {args.dir / 'summary.txt'}")


if __name__ == "__main__":
    main()
