#!/usr/bin/env python3
"""Drop output ports from the top of a netlist."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: no port {port} in {source}")
        names.remove(port)

        # Keep the port's nets as wires, or drop the output line where a wire line already names it
        output = r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;"
        if re.search(r"\bwire(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", text):
            text, declared = re.subn(r"[ \t]*" + output + r"\n?", "", text)
        else:
            text, declared = re.subn(output, r"wire\1 " + port + ";", text)
        if declared != 1:
            sys.exit(f"drop_ports: {port} is no output of {source}")
        print(f"drop_ports: {port} left as a wire")
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
