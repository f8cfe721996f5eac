#!/usr/bin/env python3
"""Take the spare flip-flops out of a netlist's scan chains, for the equivalence proof."""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*(SDFH\w+)\s+(spare_\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1:]
    text = open(source).read()
    assigns = []

    # Each spare flip-flop's output takes its scan input, so the chain runs past it
    def bypass(match):
        pins = dict(PIN.findall(match.group(3)))
        if "QN" not in pins or "SI" not in pins:
            sys.exit(f"bypass_spares: {match.group(2)} has no QN or SI connection")
        if pins["QN"].strip():
            assigns.append(f"  assign {pins['QN'].strip()} = {pins['SI'].strip()};\n")
        return ""

    text, count = INSTANCE.subn(bypass, text)
    if count == 0:
        sys.exit(f"bypass_spares: no spare flip-flop in {source}")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(target, "w").write(text)
    print(f"bypass_spares: {count} spare flip-flops taken out of their chains")


if __name__ == "__main__":
    main()
