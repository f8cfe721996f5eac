"""Gate-level netlists and the cell functions of the Liberty views"""

import gzip
import re

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.macro = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    """Read the pins, directions and output functions of every cell; a bus stands for each of its bits."""
    cells = {}
    for path in paths:
        cell = None
        pin_names = []
        stack = []
        in_string = False
        for line in open_text(path):
            line = line.strip()
            group = None if in_string else re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell is not None and kind in ("pin", "bus") and "bus" not in stack[:-1]:
                    pin_names = [argument]
                elif cell is not None and kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                elif cell is not None and kind == "memory":
                    cell.sequential = cell.macro = True
                continue
            # Count braces outside of strings, which can run over several lines
            outside = ""
            for index, part in enumerate(line.split('"')):
                if (index % 2 == 0) != in_string:
                    outside += part
            in_string ^= line.count('"') % 2 == 1
            closes = outside.count("}")
            if closes:
                del stack[len(stack) - closes:]
                if len(stack) < 2:
                    cell = None
                continue
            if cell is None:
                continue
            if line.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not attribute or not stack or stack[-1] not in ("pin", "bus"):
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "direction":
                for name in pin_names:
                    cell.directions[name] = value
            elif key == "function":
                for name in pin_names:
                    cell.functions[name] = value
    return cells


# Boolean expressions of Liberty functions, compiled to Python on integers of many bits
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(expression, pins):
    tokens = [match.group(1) or match.group(2) for match in TOKEN.finditer(expression) if (match.group(1) or match.group(2)).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "(-1)"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"unknown term {token} in {expression}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&", "^") or (peek() not in (None, "+", "|", ")")):
            if peek() == "^":
                take()
                value = f"({value} ^ {primary()})"
            else:
                if peek() in ("*", "&"):
                    take()
                value = f"({value} & {primary()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    body = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed tail in {expression}")
    return eval(f"lambda v: {body}")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body)
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                if kind == "wire":
                    continue
                if high is None:
                    bits = [name]
                else:
                    high, low = int(high), int(low)
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assignments are not read: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: unread statement: {statement[:120]}")
            cell, name, connections = instance.groups()
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
                if net.startswith("{"):
                    members = [member.strip() for member in net.strip("{} ").split(",")]
                    for index, member in enumerate(reversed(members)):
                        pins[f"{pin}[{index}]"] = unescape(member)
                elif net:
                    pins[pin] = unescape(net)
            self.instances[name] = Instance(name, cell, pins)


def unescape(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net
