"""Functional ECO onto spare cells"""

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^spare_g(\d+)_")
SPARE_GATE = re.compile(r"^spare_cg_(\d+)$")


# Liberty cell functions

def compile_function(text):
    """Turn a Liberty Boolean function into a Python expression over pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return expression


class Cells:
    """Functions, pin directions and state of every cell of the libraries."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.state = {}
        self.gating = set()
        self.code = {}
        for path in paths:
            library = liberty.parse(path)
            for cell in library.find("cell"):
                name = cell.name()
                outputs = {}
                inputs = []
                for pin in cell.find("pin") + cell.find("bus"):
                    direction = pin.attributes.get("direction")
                    if direction == "output":
                        outputs[pin.name()] = pin.attributes.get("function")
                    elif direction == "input":
                        inputs.append(pin.name())
                flops = cell.find("ff")
                if flops:
                    self.state[name] = (flops[0].attributes.get("next_state"),
                                        flops[0].attributes.get("clear"))
                if cell.attributes.get("clock_gating_integrated_cell") or cell.find("latch") \
                        or cell.find("statetable"):
                    self.gating.add(name)
                self.outputs[name] = outputs
                self.inputs[name] = inputs

    def evaluate(self, text, pins):
        code = self.code.get(text)
        if code is None:
            code = self.code[text] = compile(compile_function(text), text, "eval")
        return eval(code, {"MASK": MASK}, {"p": pins}) & MASK


# Flat structural Verilog

NAME = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, and instances with their pin connections."""

    def __init__(self, path, cells):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        statements = re.split(r";(?=\s)", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if head:
                kind, _, high, low, names = head.groups()
                for name in re.findall(NAME, names):
                    name = clean(name)
                    bits = [name] if high is None else [
                        f"{name}[{index}]" for index in range(int(high), int(low) - 1, -1)]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            match = re.match(rf"({NAME})\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement {statement[:80]!r}")
            cell, instance, connections = match.groups()
            pins = {}
            for pin, value in re.findall(rf"\.({NAME})\s*\(\s*((?:\{{[^}}]*\}})|[^()]*?)\s*\)", connections):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    pins[pin] = [clean(net) for net in re.findall(rf"{NAME}(?:\[\d+\])?", value[1:-1])]
                else:
                    pins[pin] = [clean(value)]
            self.instances[clean(instance)] = (cell, pins)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.cells.outputs.get(cell, {})
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = (name, pin, len(nets) - 1 - bit) if len(nets) > 1 else (name, pin, None)
                    if pin in outputs:
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in self.cells.state:
            return "flop"
        if cell in self.cells.gating:
            return "gate"
        if cell in self.cells.outputs and self.cells.outputs[cell] and \
                all(function is not None for function in self.cells.outputs[cell].values()):
            return "logic"
        return "macro" if self.cells.outputs.get(cell) else "none"

    def order(self):
        """Combinational instances in evaluation order."""
        logic = [name for name in self.instances if self.kind(name) == "logic"]
        waiting = {}
        users = defaultdict(list)
        for name in logic:
            cell, pins = self.instances[name]
            sources = {self.driver[net] [0] for pin, nets in pins.items() if pin not in self.cells.outputs[cell]
                       for net in nets if net in self.driver}
            sources = {source for source in sources if self.kind(source) == "logic"}
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = deque(name for name in logic if waiting[name] == 0)
        result = []
        while ready:
            name = ready.popleft()
            result.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(logic):
            raise ValueError("combinational loop in the netlist")
        return result


# Simulation by random signatures

# A third of the samples sets each bit with a probability of about 1/8, a
# third with 7/8 and a third with 1/2, so that states such as a counter at
# its limit, with one bit set, come up often enough.
SPARSE = int("001" * (WIDTH // 3) + "0" * (WIDTH % 3), 2)
DENSE = SPARSE << 1
EVEN = MASK & ~SPARSE & ~DENSE


def sample():
    bits = [random.getrandbits(WIDTH) for _ in range(7)]
    sparse = bits[0] & bits[1] & bits[2]
    dense = bits[3] | bits[4] | bits[5]
    return (sparse & SPARSE) | (dense & DENSE) | (bits[6] & EVEN)


class Signatures:
    """Net values over WIDTH random samples of inputs and register states."""

    def __init__(self, netlist, variables, held, aliases=None):
        self.aliases = aliases or {}
        self.netlist = netlist
        self.value = {}
        self.variables = variables
        for net in netlist.inputs:
            self.value[net] = held[net] if net in held else self.variable(("port", net))
        for name, (cell, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind in ("flop", "macro"):
                for pin, function in netlist.cells.outputs[cell].items():
                    for bit, net in enumerate(pins.get(pin, [])):
                        width = len(pins[pin])
                        key = ("state", name) if kind == "flop" else ("macro", name, pin, width - 1 - bit)
                        self.value[net] = self.variable(key)
        self.order = netlist.order()
        for name in self.order:
            self.evaluate(name, self.value)

    def variable(self, key):
        key = self.aliases.get(key, key)
        if key not in self.variables:
            self.variables[key] = sample()
        return self.variables[key]

    def pin_values(self, name, values):
        cell, pins = self.netlist.instances[name]
        result = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                result[pin] = values.get(nets[0], 0)
        return result

    def evaluate(self, name, values):
        cell, pins = self.netlist.instances[name]
        inputs = self.pin_values(name, values)
        for pin, function in self.netlist.cells.outputs[cell].items():
            if pin in pins:
                values[pins[pin][0]] = self.netlist.cells.evaluate(function, inputs)

    def points(self, values=None):
        """Next state of every flop, clock-gate enables, macro inputs and outputs."""
        values = self.value if values is None else values
        netlist = self.netlist
        result = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == "flop":
                next_state, clear = netlist.cells.state[cell]
                inputs = self.pin_values(name, values)
                state = netlist.cells.evaluate(next_state, inputs)
                if clear:
                    state &= ~netlist.cells.evaluate(clear, inputs) & MASK
                result[("state", name)] = state
            elif kind in ("gate", "macro"):
                for pin, nets in pins.items():
                    if pin in netlist.cells.outputs.get(cell, {}) or pin == "CLK" or pin.endswith("_CLK"):
                        continue
                    for bit, net in enumerate(nets):
                        result[("pin", name, pin, len(nets) - 1 - bit)] = values.get(net, 0)
        for net in netlist.outputs:
            result[("port", net)] = values.get(net, 0)
        return result


def cone(netlist, nets):
    """Combinational instances in the fan-in of nets, back to state and ports."""
    seen = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = netlist.driver.get(net)
        if not driver or netlist.kind(driver[0]) != "logic":
            continue
        name = driver[0]
        if name in seen:
            continue
        seen.add(name)
        cell, pins = netlist.instances[name]
        for pin, pin_nets in pins.items():
            if pin not in netlist.cells.outputs[cell]:
                stack.extend(pin_nets)
    return seen


def point_nets(netlist, point):
    if point[0] == "state":
        cell, pins = netlist.instances[point[1]]
        return [net for pin, nets in pins.items() if pin not in netlist.cells.outputs[cell]
                and pin != "CLK" for net in nets]
    if point[0] == "pin":
        nets = netlist.instances[point[1]][1][point[2]]
        return [nets[len(nets) - 1 - point[3]]] if point[3] is not None else nets
    return [point[1]]


def fanout(netlist, loads):
    """Combinational instances downstream of some loads of net, in order."""
    seen = set()
    stack = [load[0] for load in loads]
    while stack:
        name = stack.pop()
        if name in seen or netlist.kind(name) != "logic":
            continue
        seen.add(name)
        cell, pins = netlist.instances[name]
        for pin, nets in pins.items():
            if pin in netlist.cells.outputs[cell]:
                for out in nets:
                    stack.extend(load[0] for load in netlist.loads.get(out, []))
    return seen


# Positions from the DEF

def placements(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Finding the patch

def find(arguments):
    random.seed(1)
    cells = Cells(arguments.liberty)
    print(f"eco_patch: reading {arguments.base}", flush=True)
    base = Netlist(arguments.base, cells)
    print(f"eco_patch: reading {arguments.changed}", flush=True)
    changed = Netlist(arguments.changed, cells)

    # Simulate both from the same inputs and register states
    variables = {}
    held = {net: 0 for net in base.inputs if net not in changed.inputs or net.startswith("scan_")}
    base_values = Signatures(base, variables, held)
    changed_values = Signatures(changed, variables, held)
    base_points = base_values.points()
    changed_points = changed_values.points()
    new_registers = [point for point in changed_points if point[0] == "state" and point not in base_points]
    lost = [point for point in changed_points if point[0] != "state" and point not in base_points]
    if lost:
        raise SystemExit(f"eco_patch: {len(lost)} compare points of the changed netlist missing in the base, "
                         f"first {lost[0]}")
    differing = [point for point in changed_points
                 if point in base_points and base_points[point] != changed_points[point]]
    print(f"eco_patch: {len(changed_points)} compare points, {len(differing)} differ, "
          f"{len(new_registers)} new registers", flush=True)
    for point in differing[:40]:
        print(f"eco_patch:   differs {point}")

    # Base nets by value, for the leaves of the patch
    by_value = defaultdict(list)
    for net, value in base_values.value.items():
        by_value[value].append(net)

    # Try each base net in the differing cones as the point to rewire
    open_points = set(differing)
    differing_cone = cone(base, [net for point in differing for net in point_nets(base, point)])
    candidates = set()
    for name in differing_cone:
        cell, pins = base.instances[name]
        for pin, nets in pins.items():
            if pin not in cells.outputs[cell]:
                candidates.update(nets)
    changed_cone = cone(changed, [net for point in differing for net in point_nets(changed, point)])
    changed_nets = set()
    for name in changed_cone:
        cell, pins = changed.instances[name]
        for pin, nets in pins.items():
            changed_nets.update(nets)
    changed_by_value = defaultdict(list)
    for net in sorted(changed_nets):
        if net in changed_values.value:
            changed_by_value[changed_values.value[net]].append(net)
    print(f"eco_patch: {len(candidates)} base nets to try against {len(changed_by_value)} values "
          f"of the changed netlist", flush=True)
    readers = defaultdict(set)
    for point in base_points:
        if point in changed_points:
            for net in point_nets(base, point):
                readers[net].add(point)
    position = {name: index for index, name in enumerate(base_values.order)}
    point_instances = {point[1] for point in differing if point[0] != "port"}
    choices = []
    for net in sorted(candidates):
        loads = [load for load in base.loads.get(net, [])
                 if load[0] in differing_cone or load[0] in point_instances]
        if not loads:
            continue
        downstream = sorted(fanout(base, loads), key=position.get)
        affected = set()
        for name in downstream:
            cell, pins = base.instances[name]
            for pin, nets in pins.items():
                if pin in cells.outputs[cell]:
                    affected.update(nets)
        points = set()
        for out in affected:
            points |= readers.get(out, set())
        direct = {load[0] for load in loads} - set(downstream)
        points |= {point for point in readers.get(net, set()) if point[0] != "port" and point[1] in direct}
        fixed = [point for point in points if point in open_points]
        if not fixed:
            continue
        load_keys = set(loads)
        trials = []
        for forced in (0, MASK):
            overlay = {}
            for name in downstream:
                cell, pins = base.instances[name]
                inputs = {}
                for pin, nets in pins.items():
                    if len(nets) == 1:
                        source = nets[0]
                        if source == net and (name, pin, None) in load_keys:
                            inputs[pin] = forced
                        else:
                            inputs[pin] = overlay.get(source, base_values.value.get(source, 0))
                for pin, function in cells.outputs[cell].items():
                    if pin in pins:
                        overlay[pins[pin][0]] = cells.evaluate(function, inputs)
            trials.append(Overlay(overlay, base_values.value))
        match_zero = MASK
        match_one = MASK
        for point in points:
            zero = point_value(base, cells, point, trials[0], net, load_keys, 0)
            one = point_value(base, cells, point, trials[1], net, load_keys, MASK)
            match_zero &= ~(zero ^ changed_points[point]) & MASK
            match_one &= ~(one ^ changed_points[point]) & MASK
        if ~(match_zero | match_one) & MASK:
            continue
        need_one = match_one & ~match_zero & MASK
        need_zero = match_zero & ~match_one & MASK
        best = None
        for value, nets in changed_by_value.items():
            for invert in (False, True):
                trial = (~value & MASK) if invert else value
                if trial & need_one == need_one and trial & need_zero == 0:
                    best = (nets, invert)
                    break
            if best:
                break
        if best is None:
            continue
        choices.append((len(fixed), -len(loads), net, loads, best, fixed, need_one, need_zero))
    choices.sort(key=lambda choice: (-choice[0], -choice[1], choice[2]))

    # Cover the differing points, most first
    rewires = []
    for count, _, net, loads, (nets, invert), fixed, need_one, need_zero in choices:
        fixed_now = [point for point in fixed if point in open_points]
        if not fixed_now:
            continue
        rewires.append({"net": net, "loads": loads, "changed_net": nets[0], "invert": invert,
                        "fixed": len(fixed_now), "need_one": need_one, "need_zero": need_zero})
        open_points -= set(fixed_now)
        print(f"eco_patch: rewire {len(loads)} loads of {net} to the changed netlist's {nets[0]}"
              f"{' inverted' if invert else ''}, {len(fixed_now)} points", flush=True)
        if not open_points:
            break
    if open_points:
        raise SystemExit(f"eco_patch: no rewiring found for {len(open_points)} points, first "
                         f"{sorted(open_points)[0]}")

    # Base nets that the patch may read: none downstream of a moved load
    places = placements(arguments.def_file)
    forbidden = set()
    for rewire in rewires:
        for name in fanout(base, rewire["loads"]):
            cell, pins = base.instances[name]
            for pin, nets in pins.items():
                if pin in cells.outputs[cell]:
                    forbidden.update(nets)
    # A base net that already drives the fanout limit takes no patch load, so
    # the patch rebuilds it from the logic behind it where it can.
    usable = defaultdict(list)
    full = {}
    for value, nets in by_value.items():
        nets = [net for net in nets if net not in forbidden]
        roomy = [net for net in nets if len(base.loads.get(net, [])) < MAX_FANOUT]
        if roomy:
            usable[value] = roomy
        elif nets:
            full[value] = nets

    def logic_behind(roots):
        """Gates, new registers and base leaves behind changed nets."""
        gates, registers, leaves, constants = {}, {}, {}, {}
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = changed_values.value[net]
            if value in (0, MASK):
                constants[net] = 1 if value else 0
                continue
            if value in usable:
                leaves[net] = usable[value]
                continue
            driver = changed.driver.get(net)
            if value in full and (driver is None or changed.kind(driver[0]) != "logic"):
                leaves[net] = full[value]
                continue
            if driver is None:
                raise SystemExit(f"eco_patch: {net} has no driver and no equal in the base")
            name = driver[0]
            cell, pins = changed.instances[name]
            if changed.kind(name) == "flop":
                if ("state", name) not in new_registers:
                    raise SystemExit(f"eco_patch: register {name} is not in the base and not new")
                registers[name] = (cell, pins)
            elif changed.kind(name) == "logic":
                gates[name] = (cell, pins)
            else:
                raise SystemExit(f"eco_patch: {net} comes from {cell} {name}, which the patch cannot hold")
            for pin, nets in pins.items():
                if pin not in cells.outputs[cell] and pin != "CLK":
                    stack.extend(nets)
        return gates, registers, leaves, constants

    def cost(source):
        kind, net = source
        if kind == "base":
            return 0
        gates, registers, _, _ = logic_behind([net])
        return len(gates) + 4 * len(registers)

    # Find the cheapest form of each new net
    # A new net may take the old one and one or two more signals through a
    # single gate, which keeps the patch to a few spares; else it is the
    # changed netlist's own logic behind it.
    pool = {}
    for value, nets in usable.items():
        pool[value] = ("base", nets[0])
    for value, nets in changed_by_value.items():
        pool.setdefault(value, ("changed", nets[0]))
    changed_pool = {value: ("changed", nets[0]) for value, nets in changed_by_value.items()}
    for rewire in rewires:
        need_one, need_zero = rewire["need_one"], rewire["need_zero"]
        old = base_values.value[rewire["net"]]

        def fits(value):
            return value & need_one == need_one and value & need_zero == 0

        options = [(cost(("changed", rewire["changed_net"])) + (1 if rewire["invert"] else 0),
                    ("direct", ("changed", rewire["changed_net"]), rewire["invert"]))]
        for value, source in pool.items():
            for form, trial in (("and", old & value), ("and_not", old & ~value & MASK),
                                ("or", old | value), ("or_not", (old | ~value) & MASK)):
                if fits(trial):
                    options.append((1 + cost(source), (form, source)))
        wrong = (need_one & ~old | need_zero & old) & MASK
        for select_value, select in changed_pool.items():
            for select_trial, select_form in ((select_value, "mux"), (~select_value & MASK, "mux_not")):
                if select_trial & wrong != wrong:
                    continue
                for value, source in pool.items():
                    if value & select_trial & need_one == need_one & select_trial and \
                            value & select_trial & need_zero == 0:
                        options.append((1 + cost(select) + cost(source), (select_form, select, source)))
                        break
        options.sort(key=lambda option: (option[0], str(option[1])))
        rewire["form"] = options[0][1]
        print(f"eco_patch: {rewire['net']}: new net as {options[0][1][0]}, "
              f"{options[0][0]} cells from the changed netlist or more", flush=True)

    # Collect the patch logic
    roots = []
    for rewire in rewires:
        for source in rewire["form"][1:]:
            if isinstance(source, tuple) and source[0] == "changed":
                roots.append(source[1])
    gates, registers, leaves, constants = logic_behind(roots)
    for root in roots:
        value = changed_values.value[root]
        if root not in gates and not any(pins.get("Q", [None])[0] == root for _, pins in registers.values()) \
                and value in usable:
            leaves[root] = usable[value]

    # Pick, for each leaf, the equal base net nearest the loads it joins
    targets = [places[load[0]][:2] for rewire in rewires for load in rewire["loads"] if load[0] in places]
    centre = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))

    def net_distance(net):
        pins = [base.driver[net]] if net in base.driver else []
        pins += base.loads.get(net, [])
        points = [places[pin[0]][:2] for pin in pins if pin[0] in places]
        if not points:
            return math.inf
        return min(abs(x - centre[0]) + abs(y - centre[1]) for x, y in points)

    chosen = {net: min(options, key=lambda option: (net_distance(option), option))
              for net, options in leaves.items()}
    alternatives = {net: sorted(options, key=lambda option: (net_distance(option), option))[:12]
                    for net, options in leaves.items()}
    print(f"eco_patch: patch of {len(gates)} gates and {len(registers)} registers from the changed netlist, "
          f"{len(chosen)} base nets in, {len(constants)} constants", flush=True)

    # Write the patch logic for mapping onto spare types
    def wire(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def base_wire(net):
        return "b_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    inputs = {wire(net): base_net for net, base_net in chosen.items()}
    for rewire in rewires:
        inputs[base_wire(rewire["net"])] = rewire["net"]
        for source in rewire["form"][1:]:
            if isinstance(source, tuple) and source[0] == "base":
                inputs[base_wire(source[1])] = source[1]

    def operand(source):
        if source[0] == "base":
            return base_wire(source[1])
        if source[1] in chosen:
            return wire(source[1])
        return wire(source[1])

    lines = ["// Patch logic, generated by scripts/eco_patch.py", "", "module eco_patch ("]
    ports = ["  input core_clk"]
    ports += [f"  input {name}" for name in sorted(inputs)]
    ports += [f"  output out_{index}" for index, _ in enumerate(rewires)]
    lines.append(",\n".join(ports))
    lines.append(");")
    internal = set(output for name, (cell, pins) in gates.items()
                   for pin, nets in pins.items() if pin in cells.outputs[cell] for output in nets)
    register_nets = {pins["Q"][0] for cell, pins in registers.values()}
    for net in sorted(internal | register_nets):
        lines.append(f"  {'reg' if net in register_nets else 'wire'} {wire(net)};")
    for net, value in sorted(constants.items()):
        lines.append(f"  wire {wire(net)} = 1'b{value};")
    for name, (cell, pins) in sorted(gates.items()):
        for pin, function in cells.outputs[cell].items():
            if pin not in pins:
                continue
            expression = compile_function(function)
            expression = re.sub(r"p\['([A-Za-z0-9_]+)'\]", lambda match: wire(pins[match.group(1)][0]), expression)
            expression = expression.replace("MASK", "1'b1")
            lines.append(f"  assign {wire(pins[pin][0])} = {expression};")
    for name, (cell, pins) in sorted(registers.items()):
        next_state, _ = cells.state[cell]
        expression = compile_function(next_state)
        expression = re.sub(r"p\['([A-Za-z0-9_]+)'\]",
                            lambda match: "1'b0" if match.group(1) == "SCE" else wire(pins[match.group(1)][0]),
                            expression)
        lines.append(f"  always @(posedge core_clk) {wire(pins['Q'][0])} <= {expression};")
    for index, rewire in enumerate(rewires):
        form = rewire["form"]
        old = base_wire(rewire["net"])
        if form[0] == "direct":
            expression = f"{'~' if form[2] else ''}{operand(form[1])}"
        elif form[0] == "and":
            expression = f"{old} & {operand(form[1])}"
        elif form[0] == "and_not":
            expression = f"{old} & ~{operand(form[1])}"
        elif form[0] == "or":
            expression = f"{old} | {operand(form[1])}"
        elif form[0] == "or_not":
            expression = f"{old} | ~{operand(form[1])}"
        elif form[0] == "mux":
            expression = f"{operand(form[1])} ? {operand(form[2])} : {old}"
        else:
            expression = f"{operand(form[1])} ? {old} : {operand(form[2])}"
        lines.append(f"  assign out_{index} = {expression};")
    lines += ["endmodule", ""]
    Path(arguments.patch).write_text("\n".join(lines))

    record = {"rewires": [{"net": rewire["net"], "loads": [list(load[:2]) for load in rewire["loads"]],
                           "output": f"out_{index}", "fixed": rewire["fixed"], "form": rewire["form"][0]}
                          for index, rewire in enumerate(rewires)],
              "inputs": inputs,
              "alternatives": {wire(net): options for net, options in alternatives.items()},
              "registers": {wire(registers[name][1]["Q"][0]): name for name in registers},
              "differing": len(differing)}
    Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco_patch: wrote {arguments.patch} and {arguments.record}")


class Overlay(dict):
    """Values changed in a trial, over the unchanged ones."""

    def __init__(self, changed, base):
        super().__init__(changed)
        self.base = base

    def get(self, key, default=None):
        return super().get(key, self.base.get(key, default))


def point_value(netlist, cells, point, values, net, loads, forced):
    """A compare point's value with net forced at some of its loads."""
    if point[0] == "port":
        return values.get(point[1], 0)
    if point[0] == "pin":
        nets = netlist.instances[point[1]][1][point[2]]
        source = nets[len(nets) - 1 - point[3]] if point[3] is not None else nets[0]
        if source == net and (point[1], point[2], point[3]) in loads:
            return forced
        return values.get(source, 0)
    name = point[1]
    cell, pins = netlist.instances[name]
    inputs = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            inputs[pin] = forced if (nets[0] == net and (name, pin, None) in loads) else values.get(nets[0], 0)
    next_state, clear = cells.state[cell]
    state = cells.evaluate(next_state, inputs)
    if clear:
        state &= ~cells.evaluate(clear, inputs) & MASK
    return state


# Placing the patch on spares

SPARE_TYPES = {"sg13g2_nand2_1": "sg13g2_nand2_1", "sg13g2_nor2_1": "sg13g2_nor2_1",
               "sg13g2_inv_2": "sg13g2_inv_2", "sg13g2_buf_2": "sg13g2_buf_2",
               "sg13g2_a21oi_1": "sg13g2_a21oi_1", "sg13g2_mux2_1": "sg13g2_mux2_1",
               "sg13g2_xor2_1": "sg13g2_xor2_1", "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
MAX_FANOUT = 8


def chain_links(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, clock, length, first, last = line.split()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    return chains


def median(points):
    """The place with the least sum of distances to the points, axis by axis."""
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    middle = len(points) // 2
    if len(points) % 2:
        return xs[middle], ys[middle]
    return (xs[middle - 1] + xs[middle]) / 2, (ys[middle - 1] + ys[middle]) / 2


def assign(arguments):
    cells = Cells(arguments.liberty)
    base = Netlist(arguments.base, cells)
    mapped = Netlist(arguments.mapped, cells)
    record = json.loads(Path(arguments.record).read_text())
    places = placements(arguments.def_file)

    # Spares still free, by type
    # A spare named in the skip list is never taken, such as one with a pin
    # that the router found shut in by the wiring held around it.
    skipped = set(Path(arguments.skip).read_text().split()) if arguments.skip else set()
    free = defaultdict(list)
    for name, (cell, pins) in base.instances.items():
        if SPARE.match(name) and cell in SPARE_TYPES.values() and name not in skipped:
            free[cell].append(name)
    if skipped:
        print(f"eco_patch: skipping {' '.join(sorted(skipped))}", flush=True)
    for cell in free:
        free[cell].sort()

    def position(name):
        return places[name][:2]

    def net_points(net):
        pins = ([base.driver[net]] if net in base.driver else []) + base.loads.get(net, [])
        return [position(pin[0]) for pin in pins if pin[0] in places]

    extra_loads = defaultdict(int)

    def load_count(net):
        return len(base.loads.get(net, [])) + extra_loads[net]

    # Nets of the patch: base nets, the moved loads' new nets, and new nets
    outputs = {rewire["output"]: rewire for rewire in record["rewires"]}
    new_nets = {}

    def patch_net(net):
        if net in record["inputs"]:
            return ("base", record["inputs"][net])
        if net == "core_clk":
            return ("clock", None)
        if net not in new_nets:
            new_nets[net] = f"eco_{arguments.name}_{len(new_nets)}"
        return ("new", new_nets[net])

    patch_cells = {}
    for name, (cell, pins) in mapped.instances.items():
        if cell == "sg13g2_tiehi":
            continue
        if cell not in SPARE_TYPES:
            raise SystemExit(f"eco_patch: {name} is a {cell}, which no spare provides")
        patch_cells[name] = (cell, pins)
    ties = {pins["L_HI"][0] for cell, pins in mapped.instances.values() if cell == "sg13g2_tiehi"}

    # Where each patch cell should go: amid the base pins it joins
    # A base input may come from any net of the same value, such as a buffered
    # copy, so the one nearest the cell is taken, if it can drive one more load.
    alternatives = record.get("alternatives", {})

    def nearest_point(net, target):
        points = net_points(net)
        if not points:
            return None, math.inf
        point = min(points, key=lambda point: abs(point[0] - target[0]) + abs(point[1] - target[1]))
        return point, abs(point[0] - target[0]) + abs(point[1] - target[1])

    def input_net(port, target):
        options = [net for net in alternatives.get(port, [record["inputs"][port]]) if load_count(net) < MAX_FANOUT]
        if not options:
            raise SystemExit(f"eco_patch: every net equal to {port} already drives {MAX_FANOUT} loads")
        return min(options, key=lambda net: (nearest_point(net, target)[1], net))

    def cell_anchors(name, target):
        cell, pins = patch_cells[name]
        points = []
        for pin, nets in pins.items():
            net = nets[0]
            if net in outputs:
                points += [position(load[0]) for load in outputs[net]["loads"] if load[0] in places]
            elif net in record["inputs"]:
                point, _ = nearest_point(input_net(net, target), target)
                if point:
                    points.append(point)
        return points

    every = [position(load[0]) for rewire in outputs.values() for load in rewire["loads"] if load[0] in places]
    for port, net in record["inputs"].items():
        every += net_points(net)[:1]
    centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    wanted = {name: centre for name in patch_cells}
    anchors = {name: cell_anchors(name, centre) for name in patch_cells}
    neighbours = defaultdict(set)
    by_net = defaultdict(set)
    for name, (cell, pins) in patch_cells.items():
        for nets in pins.values():
            if nets[0] not in record["inputs"] and nets[0] != "core_clk":
                by_net[nets[0]].add(name)
    for names in by_net.values():
        for name in names:
            neighbours[name] |= names - {name}
    for _ in range(20):
        for name in patch_cells:
            anchors[name] = cell_anchors(name, wanted[name])
            points = list(anchors[name]) + [wanted[other] for other in neighbours[name]]
            if points:
                wanted[name] = median(points)

    # Take the nearest free spare of each type, flip-flops on the core clock only
    # A spare flip-flop hangs either on a leaf net of the core clock or below
    # a spare clock gate whose clock comes from one.
    def clock_source(net):
        """The clock gate or root clock behind a clock net, through the tree's buffers."""
        while not net.endswith("core_clk") and not net.endswith("gyro_clk"):
            driver = base.driver.get(net)
            if driver is None:
                return None, net
            cell, pins = base.instances[driver[0]]
            if cell == "sg13g2_slgcp_1":
                return driver[0], net
            inputs = [nets[0] for pin, nets in pins.items() if pin not in cells.outputs.get(cell, {})]
            if len(inputs) != 1:
                return None, net
            net = inputs[0]
        return None, net

    def spare_gate(name):
        gate, root = clock_source(base.instances[name][1]["CLK"][0])
        if gate is None:
            return None, root
        return gate, clock_source(base.instances[gate][1]["CLK"][0])[1]

    def usable_spare(name, spare_cell):
        if spare_cell != "sg13g2_sdfrbpq_1":
            return True
        gate, root = spare_gate(name)
        if gate is not None and (not SPARE_GATE.match(gate) or gate in skipped):
            return False
        return root.endswith("core_clk")

    chosen = {}
    for _ in range(3):
        taken = set()
        order = sorted(patch_cells, key=lambda name: (patch_cells[name][0] != "sg13g2_dfrbpq_1", name))
        for name in order:
            spare_cell = SPARE_TYPES[patch_cells[name][0]]
            options = [spare for spare in free[spare_cell] if spare not in taken and usable_spare(spare, spare_cell)]
            if not options:
                raise SystemExit(f"eco_patch: no free {spare_cell} spare left for {name}")
            target = wanted[name]
            spare = min(options, key=lambda spare: (abs(position(spare)[0] - target[0])
                                                    + abs(position(spare)[1] - target[1]), spare))
            chosen[name] = spare
            taken.add(spare)
        for name in patch_cells:
            anchors[name] = cell_anchors(name, position(chosen[name]))
            points = list(anchors[name]) + [position(chosen[other]) for other in neighbours[name]]
            if points:
                wanted[name] = median(points)

    # Buffer the long nets with spare buffers
    # A spare gate of the smallest size drives a wire of several hundred um
    # slowly (1.6 ns, with a slew of 1.8 ns, across the south SRAM row), so a
    # net that reaches further than buffer_reach gets a spare buffer beside
    # its driver, or beside the base net that it taps, to drive the long part.
    def far(point, others):
        return max((abs(point[0] - x) + abs(point[1] - y) for x, y in others), default=0.0)

    taken = set(chosen.values())
    buffer_count = 0

    def add_buffer(near, source, target):
        nonlocal buffer_count
        options = [spare for spare in free["sg13g2_buf_2"] if spare not in taken]
        if not options:
            raise SystemExit("eco_patch: no free spare buffer left")
        spare = min(options, key=lambda spare: (abs(position(spare)[0] - near[0])
                                                + abs(position(spare)[1] - near[1]), spare))
        name = f"buffer_{buffer_count}"
        buffer_count += 1
        patch_cells[name] = ("sg13g2_buf_2", {"A": [source], "X": [target]})
        chosen[name] = spare
        taken.add(spare)
        print(f"eco_patch: {name} on {spare} drives {target}")
        return name

    drivers = {}
    for name, (cell, pins) in list(patch_cells.items()):
        for pin, nets in pins.items():
            if pin in cells.outputs.get(cell, {}) or pin == "Q":
                drivers[nets[0]] = name
    for net, driver in sorted(drivers.items()):
        start = position(chosen[driver])
        ends = [position(chosen[name]) for name, (cell, pins) in patch_cells.items()
                if name != driver and any(nets[0] == net for pin, nets in pins.items()
                                          if pin not in cells.outputs.get(cell, {}) and pin != "Q")]
        if net in outputs:
            ends += [position(load[0]) for load in outputs[net]["loads"] if load[0] in places]
        if far(start, ends) > arguments.buffer_reach:
            cell, pins = patch_cells[driver]
            pin = [pin for pin, nets in pins.items() if nets[0] == net and (pin in cells.outputs.get(cell, {}) or pin == "Q")][0]
            pins[pin] = [f"{net}_near"]
            add_buffer(start, f"{net}_near", net)
    for name, (cell, pins) in sorted(list(patch_cells.items())):
        if name.startswith("buffer_"):
            continue
        here_point = position(chosen[name])
        for pin, nets in pins.items():
            port = nets[0]
            if port not in record["inputs"]:
                continue
            source = input_net(port, here_point)
            point, distance = nearest_point(source, here_point)
            if point is not None and distance > arguments.buffer_reach:
                buffered = f"{port}_to_{name}"
                add_buffer(point, port, buffered)
                pins[pin] = [buffered]

    # Connections of the spares
    connect = []
    table = []
    scan = None
    opened = {}
    high_nets = []

    def distance(point, other):
        return round(abs(point[0] - other[0]) + abs(point[1] - other[1]), 1)

    def tied_low(net):
        driver = base.driver.get(net)
        return driver is not None and base.instances[driver[0]][0] == "sg13g2_tielo"

    # Drive a high level near a point
    # The spare groups hold tie-low cells only, so a free spare inverter
    # whose input stays on its tie-low net drives the new net.
    def high_net(near):
        options = [spare for spare in free["sg13g2_inv_2"]
                   if spare not in taken and tied_low(base.instances[spare][1]["A"][0])]
        if not options:
            raise SystemExit("eco_patch: no free spare inverter left for a high level")
        inverter = min(options, key=lambda spare: (distance(position(spare), near), spare))
        taken.add(inverter)
        net = f"eco_{arguments.name}_high_{len(high_nets)}"
        high_nets.append(net)
        connect.append([inverter, "Y", net])
        return net, inverter

    # List the gate's other flip-flops, each of which must stay in reset
    def held_in_reset(gate, spare):
        others = sorted(name for name, (cell, pins) in base.instances.items()
                        if cell == "sg13g2_sdfrbpq_1" and SPARE.match(name) and name != spare
                        and spare_gate(name)[0] == gate)
        for name in others:
            if not tied_low(base.instances[name][1]["RESET_B"][0]):
                raise SystemExit(f"eco_patch: {name} below {gate} is not held in reset, so {gate} stays shut")
        return others
    for name, (cell, pins) in sorted(patch_cells.items()):
        spare = chosen[name]
        spare_cell = base.instances[spare][0]
        here = position(spare)
        for pin, nets in sorted(pins.items()):
            net = nets[0]
            if net in ties:
                continue
            kind, target = patch_net(net)
            if kind == "clock":
                continue
            if kind == "base":
                target = input_net(net, here)
                extra_loads[target] += 1
            if net in outputs:
                kind, target = "new", patch_net(net)[1]
            connect.append([spare, pin, target if kind == "new" else def_name(target)])
            if kind == "base":
                reach = min((abs(x - here[0]) + abs(y - here[1]) for x, y in net_points(target)), default=0.0)
                table.append([spare, spare_cell, pin, target, round(reach, 1)])
            else:
                table.append([spare, spare_cell, pin, target, None])
        if spare_cell == "sg13g2_sdfrbpq_1":
            # Reset like the RTL's registers: RESET_B high, reset through D
            high, inverter = high_net(here)
            connect.append([spare, "RESET_B", high])
            table.append([spare, spare_cell, "RESET_B", high, None])
            table.append([inverter, "sg13g2_inv_2", "Y", high, distance(position(inverter), here)])

            # Open the flip-flop's spare clock gate for good
            # The gate's other flip-flops then take the clock too. That is
            # harmless, since their RESET_B stays on the tie-low net.
            gate, _ = spare_gate(spare)
            if gate is not None and gate not in opened:
                high, inverter = high_net(position(gate))
                connect.append([gate, "GATE", high])
                table.append([gate, base.instances[gate][0], "GATE", high, None])
                table.append([inverter, "sg13g2_inv_2", "Y", high, distance(position(inverter), position(gate))])
                opened[gate] = held_in_reset(gate, spare)
                print(f"eco_patch: {spare} takes the clock through {gate}, tied open by {inverter}; "
                      f"its other {len(opened[gate])} flip-flops take the clock too and stay in reset", flush=True)
            scan_nets = {pins_["SCE"][0] for cell_, pins_ in base.instances.values()
                         if cell_ == "sg13g2_sdfrbpq_1" and "SCE" in pins_}
            scan_nets = [net for net in scan_nets if not net.startswith("spare_") and load_count(net) < MAX_FANOUT]
            enable = min(scan_nets, key=lambda net: (min(abs(x - here[0]) + abs(y - here[1]) for x, y in net_points(net)), net))
            connect.append([spare, "SCE", def_name(enable)])
            table.append([spare, spare_cell, "SCE", enable, None])

            # Put the flip-flop on the nearest link of a core clock chain
            links = []
            for flop, (flop_cell, flop_pins) in base.instances.items():
                if flop_cell != "sg13g2_sdfrbpq_1" or SPARE.match(flop) or "SCD" not in flop_pins:
                    continue
                source = flop_pins["SCD"][0]
                driver = base.driver.get(source)
                if driver is None or base.instances[driver[0]][0] != "sg13g2_sdfrbpq_1":
                    continue
                if not flop_pins["CLK"][0].endswith("core_clk") or load_count(source) >= MAX_FANOUT:
                    continue
                links.append((abs(position(flop)[0] - here[0]) + abs(position(flop)[1] - here[1]), flop, source))
            distance, follower, source = min(links)
            connect.append([spare, "SCD", def_name(source)])
            output = [patch_net(net)[1] for net in pins["Q"]][0]
            connect.append([follower, "SCD", output])
            table.append([spare, spare_cell, "SCD", source, round(distance, 1)])
            table.append([follower, "sg13g2_sdfrbpq_1", "SCD", output, round(distance, 1)])
            scan = {"flop": spare, "after": base.driver[source][0], "before": follower}

    # Move the loads of each rewired net to the patch's output
    for output, rewire in outputs.items():
        target = patch_net(output)[1]
        for instance, pin in rewire["loads"]:
            connect.append([def_name(instance), pin, target])
            table.append([instance, base.instances[instance][0], pin, target, None])

    edits = {"connect": connect, "nets": sorted(list(new_nets.values()) + high_nets)}
    Path(arguments.edits).write_text(json.dumps(edits, indent=1) + "\n")
    spares = {"spares": {name: chosen[name] for name in sorted(chosen)}, "scan": scan,
              "gates": {gate: others for gate, others in sorted(opened.items())}}
    Path(arguments.spares).write_text(json.dumps(spares, indent=1) + "\n")

    # Updated chain report with the flip-flop counted
    if scan and arguments.chains_out:
        lines = []
        with open(arguments.chains) as handle:
            lines = handle.read().splitlines()
        chain_of = None
        # the chain that holds the follower: walk every chain from its first flop
        successor = {}
        for flop, (flop_cell, flop_pins) in base.instances.items():
            if flop_cell == "sg13g2_sdfrbpq_1" and "SCD" in flop_pins:
                driver = base.driver.get(flop_pins["SCD"][0])
                # step back over the buffers and delay cells of the scan path
                while driver and base.instances[driver[0]][0] != "sg13g2_sdfrbpq_1":
                    inputs = [nets[0] for pin, nets in base.instances[driver[0]][1].items()
                              if pin not in cells.outputs[base.instances[driver[0]][0]]]
                    driver = base.driver.get(inputs[0]) if len(inputs) == 1 else None
                if driver:
                    successor[driver[0]] = flop
        for chain in chain_links(arguments.chains):
            flop = chain["first"]
            steps = 0
            while flop and steps <= chain["length"]:
                if flop == scan["before"]:
                    chain_of = chain["index"]
                    break
                flop = successor.get(flop)
                steps += 1
            if chain_of is not None:
                break
        if chain_of is None:
            raise SystemExit(f"eco_patch: {scan['before']} lies on no chain of {arguments.chains}")
        result = []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == str(chain_of):
                fields[2] = str(int(fields[2]) + 1)
                line = " ".join(fields)
            result.append(line)
        Path(arguments.chains_out).write_text("\n".join(result) + "\n")
        print(f"eco_patch: {scan['flop']} joins chain {chain_of} between {scan['after']} and {scan['before']}")

    # Report the patch
    rows = ["spare\tcell\tpin\tnet\tdistance_um"]
    for spare, cell, pin, net, distance in table:
        rows.append(f"{spare}\t{cell}\t{pin}\t{net}\t{'' if distance is None else distance}")
    Path(arguments.table).write_text("\n".join(rows) + "\n")
    for name in sorted(chosen):
        spare = chosen[name]
        x, y = position(spare)
        if name in wanted:
            print(f"eco_patch: {name} ({patch_cells[name][0]}) on {spare} at {x:.1f} {y:.1f}, "
                  f"{abs(x - wanted[name][0]) + abs(y - wanted[name][1]):.1f} um from its ideal place")
    print(f"eco_patch: {len(chosen)} spares used, {len(connect)} connections, {len(new_nets)} new nets")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def apply(arguments):
    """Write the released netlist with the edits made, for a proof before layout."""
    edits = json.loads(Path(arguments.edits).read_text())
    text = Path(arguments.base).read_text()
    changes = defaultdict(dict)
    for instance, pin, net in edits["connect"]:
        changes[instance.replace("\\", "")][pin] = verilog_name(net)
    statements = text.split(";")
    done = set()
    for index, statement in enumerate(statements):
        match = re.match(rf"\s*({NAME})\s+({NAME})\s*\(", statement)
        if not match:
            continue
        instance = clean(match.group(2))
        if instance not in changes:
            continue
        for pin, net in changes[instance].items():
            pattern = re.compile(rf"\.{pin}\(\s*(?:\\\S+\s|[^()\s]+)\s*\)")
            if pattern.search(statement):
                statement = pattern.sub(lambda _: f".{pin}({net})", statement, count=1)
            else:
                statement = statement.rstrip()[:-1] + f",\n    .{pin}({net}))"
        statements[index] = statement
        done.add(instance)
    missing = set(changes) - done
    if missing:
        raise SystemExit(f"eco_patch: no instance {sorted(missing)[0]} in {arguments.base}")
    text = ";".join(statements)
    header = text.index(";", text.index("module")) + 1
    wires = "".join(f"\n wire {verilog_name(net)};" for net in edits["nets"])
    Path(arguments.out).write_text(text[:header] + wires + text[header:])
    print(f"eco_patch: {len(done)} instances rewired, {len(edits['nets'])} nets added, wrote {arguments.out}")


def verify(arguments):
    """Compare the edited netlist with the changed one by random simulation."""
    random.seed(2)
    cells = Cells(arguments.liberty)
    edited = Netlist(arguments.edited, cells)
    changed = Netlist(arguments.changed, cells)
    spares = json.loads(Path(arguments.spares).read_text())
    record = json.loads(Path(arguments.record).read_text())
    mapped = Netlist(arguments.mapped, cells)
    aliases = {}
    for name, spare in spares["spares"].items():
        if name not in mapped.instances:
            continue
        cell, pins = mapped.instances[name]
        if cell in cells.state:
            register = record["registers"][pins["Q"][0]]
            aliases[("state", spare)] = ("state", register)
    variables = {}
    held = {net: 0 for net in edited.inputs if net not in changed.inputs or net.startswith("scan_")}
    edited_points = Signatures(edited, variables, held, aliases).points()
    changed_points = Signatures(changed, variables, held).points()
    renamed = {("state", register): ("state", spare) for (_, spare), (_, register) in aliases.items()}
    differing = []
    for point, value in changed_points.items():
        other = renamed.get(point, point)
        if other not in edited_points:
            raise SystemExit(f"eco_patch: {point} of the changed netlist is missing in the edited one")
        if edited_points[other] != value:
            differing.append(point)
    for point in differing[:20]:
        print(f"eco_patch:   differs {point}")
    print(f"eco_patch: {len(changed_points)} compare points, {len(differing)} differ over {WIDTH} random states")
    if differing:
        raise SystemExit(1)


def rename(arguments):
    """Name each spare flip-flop of the patch after the RTL register it holds."""
    edits = json.loads(Path(arguments.edits).read_text())
    spares = json.loads(Path(arguments.spares).read_text())
    record = json.loads(Path(arguments.record).read_text())
    cells = Cells(arguments.liberty)
    mapped = Netlist(arguments.mapped, cells)
    text = Path(arguments.netlist).read_text()
    for name, spare in spares["spares"].items():
        if name not in mapped.instances or mapped.instances[name][0] not in cells.state:
            continue
        cell, pins = mapped.instances[name]
        register = record["registers"][pins["Q"][0]]
        pattern = re.compile(rf"(\s){re.escape(spare)}(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}{verilog_name(register)}{match.group(2)}", text)
        if count != 1:
            raise SystemExit(f"eco_patch: {spare} found {count} times in {arguments.netlist}")

        # Its output net takes the register's name too, as the others have
        output = [net for instance, pin, net in edits["connect"] if instance == spare and pin == "Q"][0]
        wire_name = register.split("$")[0]
        text, count = re.subn(rf"(?<![A-Za-z0-9_$\\]){re.escape(output)}(?![A-Za-z0-9_$])",
                              lambda _: verilog_name(wire_name), text)
        print(f"eco_patch: {spare} named {register}, its output {wire_name} ({count} places), for the proof")
    Path(arguments.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    finding = commands.add_parser("find", help="find the rewiring and the patch logic")
    finding.add_argument("--base", required=True, help="netlist of the released layout")
    finding.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    finding.add_argument("--liberty", required=True, nargs="+")
    finding.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    finding.add_argument("--patch", required=True, help="Verilog of the patch logic to write")
    finding.add_argument("--record", required=True, help="JSON of the rewiring to write")
    placing = commands.add_parser("assign", help="put the mapped patch on spares")
    placing.add_argument("--base", required=True)
    placing.add_argument("--mapped", required=True, help="patch logic mapped onto spare types")
    placing.add_argument("--record", required=True)
    placing.add_argument("--liberty", required=True, nargs="+")
    placing.add_argument("--def", dest="def_file", required=True)
    placing.add_argument("--chains", required=True, help="scan chain report of the released layout")
    placing.add_argument("--chains-out", help="chain report with the patch's flip-flops")
    placing.add_argument("--name", required=True, help="name of the change, for new nets")
    placing.add_argument("--edits", required=True, help="JSON of the connections to write")
    placing.add_argument("--spares", required=True, help="JSON of the spares used and the scan link to write")
    placing.add_argument("--table", required=True, help="table of the spares used")
    placing.add_argument("--skip", help="file of spare cells not to take, one a line")
    placing.add_argument("--buffer-reach", type=float, default=400.0,
                         help="longest reach, in um, of a patch net without a spare buffer")
    applying = commands.add_parser("apply", help="write the netlist with the edits made")
    applying.add_argument("--base", required=True)
    applying.add_argument("--edits", required=True)
    applying.add_argument("--out", required=True)
    checking = commands.add_parser("verify", help="compare the edited netlist with the changed one")
    checking.add_argument("--edited", required=True)
    checking.add_argument("--changed", required=True)
    checking.add_argument("--spares", required=True)
    checking.add_argument("--record", required=True)
    checking.add_argument("--mapped", required=True)
    checking.add_argument("--liberty", required=True, nargs="+")
    naming = commands.add_parser("rename", help="name the patch's spare flip-flops after their registers")
    naming.add_argument("--netlist", required=True)
    naming.add_argument("--edits", required=True)
    naming.add_argument("--spares", required=True)
    naming.add_argument("--record", required=True)
    naming.add_argument("--mapped", required=True)
    naming.add_argument("--liberty", required=True, nargs="+")
    naming.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "rename":
        rename(arguments)
    elif arguments.command == "verify":
        verify(arguments)
    elif arguments.command == "find":
        find(arguments)
    elif arguments.command == "assign":
        assign(arguments)
    else:
        apply(arguments)


if __name__ == "__main__":
    main()
