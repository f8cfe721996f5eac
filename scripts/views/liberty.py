"""Liberty reading for the block's timing models"""

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                return
            raise ValueError(f"cannot read Liberty near: {rest[:60]!r}")
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol:
            yield symbol
        elif word:
            yield word


def parse(text):
    stream = list(tokens(text))
    index = 0
    root = Group("root", [])
    stack = [root]
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty")
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ValueError(f"Liberty ends after {token!r}")
        following = stream[index + 1]
        if following == ":":
            value = []
            index += 2
            while stream[index] != ";":
                value.append(stream[index])
                index += 1
            stack[-1].attributes[token] = " ".join(value)
            index += 1
        elif following == "(":
            args = []
            index += 2
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected Liberty token {token!r} before {following!r}")
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        if group.name() != "scalar" and group.name() not in templates:
            raise ValueError(f"table {group.kind} names an unknown template {group.name()}")
        template = templates.get(group.name(), {})
        variables = [template.get(f"variable_{n}") for n in (1, 2)]
        indices = [template.get(f"index_{n}") for n in (1, 2)]
        for n in (1, 2):
            own = group.attributes.get(f"index_{n}")
            if own:
                indices[n - 1] = numbers(own[0])
        self.axes = [(variable, index) for variable, index in zip(variables, indices) if variable and index]
        values = group.attributes.get("values")
        if not values:
            raise ValueError(f"table {group.kind} has no values")
        rows = [numbers([row]) for row in values[0]]
        self.values = rows

    def at(self, **point):
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            variable, index = self.axes[0]
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(index, row, point[variable])
        (first, first_index), (second, second_index) = self.axes
        column = [interpolate(second_index, row, point[second]) for row in self.values]
        return interpolate(first_index, column, point[first])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and x > index[position]:
        position += 1
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates(library):
    found = {}
    for group in library.children("lu_table_template"):
        entry = {}
        for key, value in group.attributes.items():
            if key.startswith("variable_"):
                entry[key] = value
            elif key.startswith("index_"):
                entry[key] = numbers(value[0])
        found[group.name()] = entry
    return found


def read(path):
    with open(path) as handle:
        return parse(handle.read())
