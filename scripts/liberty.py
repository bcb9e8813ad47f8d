"""Liberty reader for the block's timing models"""

import bisect
import re

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    """A Liberty group with its attributes and subgroups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(path):
    """Read a Liberty file into its library group."""
    stream = list(tokens(open(path).read()))
    position = 0

    def expect(token):
        nonlocal position
        if stream[position] != token:
            raise ValueError(f"{path}: expected {token!r}, found {stream[position]!r}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            arguments = []
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position])
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                position += 1
                child = Group(name, arguments)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.complex.setdefault(name, []).append(arguments)

    top = Group("", [])
    statements(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    """A lookup table with up to two axes, looked up by axis variable."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.axes = []
        for index in (1, 2):
            axis = group.complex.get(f"index_{index}")
            variable = template.attributes.get(f"variable_{index}") if template else None
            if axis is None and template is not None:
                axis = template.complex.get(f"index_{index}")
            if variable is None:
                break
            self.variables.append(variable)
            self.axes.append(numbers(axis[0]))
        rows = [numbers([row]) for row in group.complex["values"][0]]
        if len(self.axes) < 2:
            rows = [[value for row in rows for value in row]]
        self.values = rows

    def lookup(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise KeyError(f"no value given for {', '.join(missing)}")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    """Interpolate linearly, and extrapolate from the end segments."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Model:
    """The cell of a block's timing model, with its pins and arcs."""

    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.library = library.name()
        self.templates = {group.name(): group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.name()] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name()] = pin

    def arcs(self, pin_name):
        """Yield (timing type, related pin, early, group) for each arc of a pin."""
        pin = self.pins[pin_name]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", pin_name)
            early = "sdf_cond" in timing.attributes
            yield kind, related, early, timing

    def table(self, timing, name):
        groups = timing.find(name)
        if len(groups) != 1:
            return None
        return Table(groups[0], self.templates)

    def capacitance(self, pin_name):
        return float(self.pins[pin_name].attributes.get("capacitance", "0"))
