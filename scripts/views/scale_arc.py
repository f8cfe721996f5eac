#!/usr/bin/env python3
"""Bad timing model for the check's self-test"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with one pin's first arc scaled")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, default=1.2)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    pin = text.find(f'pin("{args.pin}")')
    timing = text.find("timing()", pin) if pin >= 0 else -1
    end = text.find("timing()", timing + 1)
    if timing < 0:
        print(f"scale_arc: no timing group under pin {args.pin} in {args.source}")
        return 1
    end = len(text) if end < 0 else end

    # Scale every value table of that timing group
    def scale(match):
        numbers = [f"{float(value) * args.factor:.2f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    body = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', scale, text[timing:end])
    with open(args.target, "w") as handle:
        handle.write(text[:timing] + body + text[end:])
    print(f"scale_arc: first arc of {args.pin} scaled by {args.factor:g} into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
