#!/usr/bin/env python3
"""Scan chain tracer for the gate-level netlist."""

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},.=#:;]")


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read {skipped.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")
    return result


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise NetlistError("netlist ends inside a statement")


def net_reference(tokens):
    """Turn the tokens of one connection into a net name, or None."""
    if not tokens:
        return None
    if len(tokens) == 1:
        token = tokens[0]
        if "'" in token:
            return None
        return token
    if len(tokens) == 2 and tokens[1].startswith("[") and ":" not in tokens[1]:
        return tokens[0] + tokens[1]
    if tokens[0] == "{":
        return None
    raise NetlistError(f"cannot read connection {' '.join(tokens)}")


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.loads = {}
        self.alias = {}
        self.ports = {}
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        inside = False
        found = False
        for statement in statements_of(tokens):
            head = statement[0]
            if head == "module":
                inside = statement[1] == top
                found = found or inside
                continue
            if head == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if head in ("input", "output", "inout"):
                self.declare_ports(head, statement[1:])
            elif head in ("wire", "tri", "supply0", "supply1"):
                continue
            elif head == "assign":
                self.read_assign(statement[1:])
            else:
                self.read_instance(statement)
        if not found:
            raise NetlistError(f"no module {top}")
        for name, pins in self.instances.items():
            for pin, net in pins["pins"].items():
                if net is not None:
                    self.loads.setdefault(self.root(net), []).append((name, pin))

    def declare_ports(self, direction, words):
        width = None
        for word in words:
            if word.startswith("["):
                high, low = (int(value) for value in word[1:-1].split(":"))
                width = (high, low)
            elif word == ",":
                continue
            else:
                if width is None:
                    self.ports[word] = direction
                else:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{word}[{bit}]"] = direction

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read_assign(self, words):
        if "=" not in words:
            raise NetlistError(f"cannot read assign {' '.join(words)}")
        split = words.index("=")
        left = net_reference(words[:split])
        right = net_reference(words[split + 1:])
        if left is None or right is None:
            return
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def read_instance(self, words):
        if len(words) < 3 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"cannot read statement {' '.join(words[:6])}")
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"cannot read the pins of {name}")
            pin = words[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = net_reference(words[index + 3:end - 1])
            index = end
        self.instances[name] = {"cell": cell, "pins": pins}


def follow(netlist, net, scan_outputs):
    """From a net, through buffers and inverters, to the scan inputs and scan outputs it reaches."""
    found = []
    queue = [(netlist.root(net), 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            found.append(("port", scan_outputs[current], parity))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.instances[name]["cell"]
            if SCAN_CELL.match(cell) and pin == "SI":
                found.append(("cell", name, parity))
            elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                output = netlist.instances[name]["pins"].get("Y")
                if output is not None:
                    queue.append((netlist.root(output), parity ^ bool(INVERTER_CELL.match(cell))))
    return found


def trace(netlist, chains):
    scan_outputs = {}
    for index in range(chains):
        port = f"scan_out[{index}]"
        if netlist.ports.get(port) != "output":
            raise NetlistError(f"no output port {port}")
        scan_outputs[netlist.root(port)] = index
    scan_cells = {name for name, item in netlist.instances.items() if SCAN_CELL.match(item["cell"])}
    on_chain = {}
    result = []
    for index in range(chains):
        port = f"scan_in[{index}]"
        if netlist.ports.get(port) != "input":
            raise NetlistError(f"no input port {port}")
        cells = []
        parity = 0
        net = port
        while True:
            reached = follow(netlist, net, scan_outputs)
            if len(reached) != 1:
                where = cells[-1] if cells else port
                names = ", ".join(str(item[1]) for item in reached) or "nothing"
                raise NetlistError(f"chain {index}: after {where} the scan path reaches {names}")
            kind, target, step = reached[0]
            parity ^= step
            if kind == "port":
                result.append({"index": index, "output": target, "cells": cells, "inverted": parity})
                break
            if target in on_chain:
                raise NetlistError(f"chain {index}: {target} is already on chain {on_chain[target]}")
            on_chain[target] = index
            cells.append(target)
            pins = netlist.instances[target]["pins"]
            if pins.get("QN") is not None:
                net = pins["QN"]
                parity ^= 1
            elif pins.get("Q") is not None:
                net = pins["Q"]
            else:
                raise NetlistError(f"chain {index}: {target} drives nothing")
        if not cells:
            raise NetlistError(f"chain {index} holds no flip-flop")
    outputs = sorted(chain["output"] for chain in result)
    if outputs != list(range(chains)):
        raise NetlistError("chains do not end on distinct scan outputs")
    missing = sorted(scan_cells - set(on_chain))
    if missing:
        raise NetlistError(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mauve_rmw")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--list", required=True, help="chain list to write")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    print(f"trace_chains: reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        print(f"trace_chains: {len(netlist.instances)} instances")
        chains = trace(netlist, arguments.chains)
    except (NetlistError, OSError) as error:
        print(f"trace_chains: FAIL {error}")
        return 1

    # Write the chain list and the testbench include
    with open(arguments.list, "w") as handle:
        handle.write("# chain output length inverted first last\n")
        for chain in chains:
            handle.write(f"{chain['index']} {chain['output']} {len(chain['cells'])} {chain['inverted']} "
                         f"{chain['cells'][0]} {chain['cells'][-1]}\n")
    with open(arguments.include, "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(len(chain["cells"])) for chain in chains) + "};\n")
        handle.write("localparam int CHAIN_OUTPUT [CHAIN_COUNT] = '{"
                     + ", ".join(str(chain["output"]) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{"
                     + ", ".join(f"1'b{chain['inverted']}" for chain in chains) + "};\n")
    total = sum(len(chain["cells"]) for chain in chains)
    lengths = [len(chain["cells"]) for chain in chains]
    print(f"trace_chains: {len(chains)} chains, {total} flip-flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
