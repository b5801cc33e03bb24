# ============================================================================
# liberty_text.py : Liberty reader and table lookup
# ============================================================================

import bisect
import gzip
import re

TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|(/\*.*?\*/)|(\\\n)|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        quoted, comment, continuation, punct, word = match.groups()
        if comment is not None or continuation is not None:
            continue
        if quoted is not None:
            yield ("str", quoted)
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("str", word)


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        kind, value = stream[position]
        if kind == "p" and value == "}":
            stack.pop()
            position += 1
            continue
        if kind == "p" and value == ";":
            position += 1
            continue
        name = value
        position += 1
        kind, value = stream[position]
        if value == ":":
            position += 1
            attr_value = stream[position][1]
            position += 1
            stack[-1].attrs[name] = attr_value
            continue
        if value != "(":
            raise ValueError(f"{path}: unexpected {value!r} after {name!r}")
        position += 1
        args = []
        while stream[position][1] != ")":
            if stream[position] != ("p", ","):
                args.append(stream[position][1])
            position += 1
        position += 1
        if position < len(stream) and stream[position][1] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    library = root.find("library")
    if len(library) != 1:
        raise ValueError(f"{path}: no library group")
    return library[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        indices = [template.get("index_1"), template.get("index_2")]
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                indices[number - 1] = numbers(group.complex[key][0])
        self.indices = [index for index in indices if index]
        rows = [numbers([row]) for row in group.complex["values"][0]]
        self.values = rows

    def lookup(self, point):
        if not self.indices:
            return self.values[0][0]
        first = self._axis(self.indices[0], point[self.variables[0]])
        if len(self.indices) == 1:
            row = self.values[0]
            return self._blend(row, first)
        second = self._axis(self.indices[1], point[self.variables[1]])
        lower = self._blend(self.values[first[0]], second)
        upper = self._blend(self.values[first[0] + 1], second) if len(self.indices[0]) > 1 else lower
        return lower + (upper - lower) * first[1]

    @staticmethod
    def _axis(index, value):
        if len(index) == 1:
            return (0, 0.0)
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return (at, (value - index[at]) / (index[at + 1] - index[at]))

    @staticmethod
    def _blend(row, axis):
        at, fraction = axis
        if len(row) == 1:
            return row[0]
        return row[at] + (row[at + 1] - row[at]) * fraction


def templates_of(library):
    templates = {}
    for group in library.find("lu_table_template"):
        template = dict(group.attrs)
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                template[key] = numbers(group.complex[key][0])
        templates[group.args[0]] = template
    return templates


def cell_pins(library, cell_name):
    """Pins of a cell by bit name, with bus attributes passed down."""
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"no cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                for key, value in group.attrs.items():
                    pin.attrs.setdefault(key, value)
                pins[pin.args[0]] = pin
    return pins
