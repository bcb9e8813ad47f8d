#!/usr/bin/env python3
# Floorplan and scan check of a placed rsc_top

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            self.failures += 1
        return condition


# DEF reading

def statements(text):
    return [s.split() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def points(tokens):
    """Yield (layer, width, [(x, y)...]) runs of a ROUTED/NEW wiring list."""
    runs = []
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            width = 0.0
            if index < len(tokens) and re.match(r"^\d+$", tokens[index]):
                width = float(tokens[index])
                index += 1
            run = []
            x = y = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", "ROUTED"):
                if tokens[index] == "RECT" and x is not None:
                    dx1, dy1, dx2, dy2 = (float(tokens[index + k]) for k in (2, 3, 4, 5))
                    runs.append((layer, 0.0, [(x + dx1, y + dy1), (x + dx2, y + dy2)]))
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "(":
                    x = x if tokens[index + 1] == "*" else float(tokens[index + 1])
                    y = y if tokens[index + 2] == "*" else float(tokens[index + 2])
                    run.append((x, y))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            runs.append((layer, width, run))
        else:
            index += 1
    return runs


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"\\([\[\]./])", r"\1", handle.read())
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(float(v) / self.dbu for v in die.groups())

        self.components = {}
        for tokens in statements(section(text, "COMPONENTS")):
            if tokens[0] != "-":
                continue
            name, master = tokens[1], tokens[2]
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in tokens:
                    at = tokens.index(key)
                    place = (float(tokens[at + 2]) / self.dbu, float(tokens[at + 3]) / self.dbu, tokens[at + 5])
            self.components[name] = (master, place)

        self.pins = {}
        for tokens in statements(section(text, "PINS")):
            if tokens[0] != "-":
                continue
            name = tokens[1]
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
            shapes = []
            pending = []
            for at, token in enumerate(tokens):
                if token == "LAYER":
                    pending.append((tokens[at + 1], [float(tokens[at + k]) / self.dbu for k in (3, 4, 7, 8)]))
                if token in ("PLACED", "FIXED"):
                    x, y = float(tokens[at + 2]) / self.dbu, float(tokens[at + 3]) / self.dbu
                    for layer, box in pending:
                        corners = [transform(box[0], box[1], tokens[at + 5]), transform(box[2], box[3], tokens[at + 5])]
                        xs = [x + cx for cx, _ in corners]
                        ys = [y + cy for _, cy in corners]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    pending = []
            self.pins.setdefault(name, {"net": net, "use": use, "direction": direction, "shapes": []})
            self.pins[name]["shapes"].extend(shapes)

        self.nets = {}
        self.wires = []
        for tokens in statements(section(text, "NETS")):
            if tokens[0] != "-":
                continue
            name = tokens[1]
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[name] = connections
            for layer, width, run in points(tokens):
                self.wires.append((name, layer, width / self.dbu, [(x / self.dbu, y / self.dbu) for x, y in run]))

        self.special = []
        for tokens in statements(section(text, "SPECIALNETS")):
            if tokens[0] != "-":
                continue
            for layer, width, run in points(tokens):
                self.special.append((tokens[1], layer, width / self.dbu, [(x / self.dbu, y / self.dbu) for x, y in run]))
            for at, token in enumerate(tokens):
                if token == "RECT":
                    box = [float(tokens[at + k]) / self.dbu for k in (2, 3, 6, 7)]
                    self.special.append((tokens[1], tokens[at - 1], 0.0, [(box[0], box[1]), (box[2], box[3])]))

        self.blockages = []
        for tokens in statements(section(text, "BLOCKAGES")):
            if tokens[0] != "-" or "RECT" not in tokens:
                continue
            kind = tokens[2] if tokens[1] == "LAYER" else "PLACEMENT"
            at = tokens.index("RECT")
            box = tuple(float(tokens[at + k]) / self.dbu for k in (2, 3, 6, 7))
            self.blockages.append((kind, box))

        self.rows = []
        for line in re.findall(r"^ROW .*?;", text, re.M):
            tokens = line.split()
            x, y = float(tokens[3]) / self.dbu, float(tokens[4]) / self.dbu
            count, step = int(tokens[7]), float(tokens[11]) / self.dbu
            self.rows.append((tokens[1], (x, y, x + count * step, y)))

        # Pin owners of each net, and the net of each component pin
        self.pin_net = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def wire_boxes(wire):
    _, _, width, run = wire
    half = width / 2
    for start, end in zip(run, run[1:] or run):
        yield (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
               max(start[0], end[0]) + half, max(start[1], end[1]) + half)


# LEF reading: cell sizes and pin directions

def read_lef_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            cells[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return cells


# Netlist tracing

class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.port_of_net = {}
        for name, pin in design.pins.items():
            self.port_of_net.setdefault(pin["net"], []).append(name)

    def master(self, component):
        return self.design.components[component][0]

    def driver(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            if self.cells.get(self.master(component), {}).get("pins", {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def inputs(self, component):
        pins = self.cells[self.master(component)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (component, pin) in self.design.pin_net]

    def source(self, net, through_clock_gates=True, forward_to=None):
        """Follow a net back through buffers, inverters and clock gates to a port,
        or with forward_to, on through buffers to that output port."""
        if forward_to is not None:
            for component, pin in [("PIN", p) for p in self.port_of_net.get(net, [])] + self.fanout_ports(net):
                if pin == forward_to:
                    return pin
            return None
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            component, _ = driver
            if component == "PIN":
                return driver[1]
            inputs = self.inputs(component)
            if through_clock_gates and "CLK" in inputs:
                net = self.design.pin_net[(component, "CLK")]
            elif len(inputs) == 1:
                net = self.design.pin_net[(component, inputs[0])]
            else:
                return None
        return None

    def fanout(self, net):
        """Loads of a net and of the buffers and inverters that it drives."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads(net):
                master = self.master(component)
                outputs = [p for p, d in self.cells[master]["pins"].items() if d == "OUTPUT"]
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and len(outputs) == 1:
                    waiting.append(self.design.pin_net.get((component, outputs[0])))
                else:
                    found.append((component, pin))
        return found

    def fanout_ports(self, net):
        ports = []
        waiting, seen = [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            ports += [("PIN", p) for p in self.port_of_net.get(net, [])]
            for component, pin in self.loads(net):
                master = self.master(component)
                if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    output = [p for p, d in self.cells[master]["pins"].items() if d == "OUTPUT"][0]
                    waiting.append(self.design.pin_net.get((component, output)))
        return ports

    def loads(self, net):
        return [(c, p) for c, p in self.design.nets.get(net, []) if c != "PIN"
                and self.cells.get(self.master(c), {}).get("pins", {}).get(p) == "INPUT"]


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed rsc_top")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default=floorplan.SETTINGS)
    args = parser.parse_args()

    check = Check()
    plan = floorplan.load(args.settings)
    s = plan.s
    cells = read_lef_cells([os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
    print("check_floorplan: reading %s" % args.def_file)
    design = Design(args.def_file)
    netlist = Netlist(design, cells)

    # Outline and utilization
    print("\n# Outline and utilization")
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(design.die, plan.die)),
                 "die %.2f x %.2f um is the frozen outline %.2f x %.2f um"
                 % (design.die[2], design.die[3], plan.die[2], plan.die[3]))
    check.expect(abs(design.die[2] / design.die[3] - s["aspect_ratio"]) < 0.005,
                 "aspect ratio %.4f" % (design.die[2] / design.die[3]))
    basis_rule, basis_whole = plan.utilization(s["cell_area_basis"])
    check.expect(abs(basis_rule - s["utilization_target"]) <= 0.005,
                 "outline gives %.1f %% for the %.0f um2 cell basis (target %.0f %%)"
                 % (100 * basis_rule, s["cell_area_basis"], 100 * s["utilization_target"]))
    cell_area = 0.0
    macro_count = 0
    for component, (master, _) in design.components.items():
        cell = cells.get(master)
        if cell is None:
            check.expect(False, "component %s has unknown master %s" % (component, master))
            continue
        if cell["class"] == "BLOCK":
            macro_count += 1
        elif not re.match(r"sg13g2_(fill|decap)_", master):
            cell_area += cell["area"]
    rule, whole = plan.utilization(cell_area)
    print("info standard cells %.0f um2 without fill, %d macros %.0f um2" % (cell_area, macro_count, plan.macro_area()))
    print("info utilization %.1f %% of the core less the keep-out, %.1f %% of the whole core (sign-off's figure)"
          % (100 * rule, 100 * whole))
    check.expect(rule <= s["utilization_target"] + 0.005,
                 "placed utilization %.1f %% is at most %.1f %%, the %.0f %% target and half a point"
                 % (100 * rule, 100 * s["utilization_target"] + 0.5, 100 * s["utilization_target"]))

    # Keep-out
    print("\n# PLL keep-out")
    keepout = plan.keepout
    inside = [c for c, (m, p) in design.components.items()
              if p and m in cells and overlaps(keepout, component_box(p, cells[m]["size"]))]
    check.expect(not inside, "no cell in the keep-out%s" % (" (%s)" % " ".join(inside[:5]) if inside else ""))
    rows = [name for name, box in design.rows if overlaps(keepout, (box[0], box[1], box[2], box[1] + 3.78))]
    check.expect(not rows, "no row in the keep-out")
    pins = [name for name, pin in design.pins.items() for layer, box in pin["shapes"] if overlaps(keepout, box)]
    check.expect(not pins, "no pin in the keep-out%s" % (" (%s)" % " ".join(pins[:5]) if pins else ""))
    special = {layer for net, layer, width, run in design.special
               for box in wire_boxes((net, layer, width, run)) if overlaps(keepout, box)}
    check.expect(not special, "no grid shape in the keep-out%s" % (" (%s)" % " ".join(sorted(special)) if special else ""))
    routed = {wire[1] for wire in design.wires for box in wire_boxes(wire) if overlaps(keepout, box)}
    check.expect(not routed, "no signal wire in the keep-out%s" % (" (%s)" % " ".join(sorted(routed)) if routed else ""))
    covered = {kind for kind, box in design.blockages
               if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    for kind in ["PLACEMENT"] + LAYERS[:6]:
        check.expect(kind in covered, "%s blockage covers the keep-out" % kind.lower())

    # Macros
    print("\n# Macros")
    macros = {}
    for component, (master, place) in design.components.items():
        if cells.get(master, {}).get("class") != "BLOCK":
            continue
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", component)
        if not check.expect(match is not None and master == s["macro_master"], "macro %s is a bank of %s" % (component, s["macro_master"])):
            continue
        macros[int(match.group(1))] = (component, place)
    check.expect(sorted(macros) == list(range(8)), "eight banks, 0 to 7")
    for bank, (component, place) in sorted(macros.items()):
        x, y, orient = plan.macros[bank]
        strip = "north" if bank % 2 == 0 else "south"
        placed = place is not None and abs(place[0] - x) < 0.003 and abs(place[1] - y) < 0.003
        check.expect(placed and ORIENTS.get(place[2]) == orient,
                     "bank %d in the %s strip, column %d, %s at (%.3f, %.3f)" % (bank, strip, bank // 2, orient, x, y))

    # Pins
    print("\n# Pins")
    width, height = plan.die[2], plan.die[3]
    assigned = set()
    for name, edge, low, high, patterns in plan.pin_regions:
        regex = re.compile("^(%s)$" % "|".join(re.escape(p).replace(r"\*", ".*").replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") for p in patterns))
        group = [pin for pin in design.pins if regex.match(pin)]
        misplaced = []
        for pin in group:
            assigned.add(pin)
            for layer, box in design.pins[pin]["shapes"]:
                side = {"left": box[0] <= 1e-3, "right": box[2] >= width - 1e-3,
                        "bottom": box[1] <= 1e-3, "top": box[3] >= height - 1e-3}[edge]
                along = (box[1] + box[3]) / 2 if edge in ("left", "right") else (box[0] + box[2]) / 2
                expected_layer = s["pin_layer_horizontal"] if edge in ("left", "right") else s["pin_layer_vertical"]
                if not (side and low <= along <= high and layer == expected_layer):
                    misplaced.append(pin)
        check.expect(group and not misplaced, "%d %s pins on the %s edge, %.1f to %.1f um%s"
                     % (len(group), name, edge, low, high, " (misplaced: %s)" % " ".join(misplaced[:5]) if misplaced else ""))
    stray = [pin for pin, info in design.pins.items() if pin not in assigned and info["use"] == "SIGNAL"]
    check.expect(not stray, "every signal pin belongs to an interface%s" % (" (%s)" % " ".join(stray[:5]) if stray else ""))
    supplies = {layer for pin, info in design.pins.items() if info["use"] in ("POWER", "GROUND") for layer, _ in info["shapes"]}
    check.expect(supplies == {"TopMetal1"}, "supply pins on TopMetal1 only (%s)" % " ".join(sorted(supplies)))

    # Routing layers
    print("\n# Routing layers")
    allowed = LAYERS[LAYERS.index(s["min_routing_layer"]) - 1:LAYERS.index(s["max_routing_layer"]) + 1]
    check.expect(s["max_routing_layer"] == "Metal5" and "Metal1" in allowed, "signal layers %s" % " to ".join([allowed[0], allowed[-1]]))
    high_wires = {layer for _, layer, _, _ in design.wires if layer in LAYERS and layer not in allowed}
    check.expect(not high_wires, "no signal wire above %s" % s["max_routing_layer"])
    high_pins = {layer for info in design.pins.values() if info["use"] == "SIGNAL" for layer, _ in info["shapes"] if layer not in allowed}
    check.expect(not high_pins, "no signal pin above %s" % s["max_routing_layer"])
    top2 = {net for net, layer, _, _ in design.special if layer == "TopMetal2"}
    check.expect(not top2, "nothing on TopMetal2")

    # Scan chains
    print("\n# Scan chains")
    scan_flops = {c for c, (m, _) in design.components.items() if re.match(r"sg13g2_sdf", m)}
    # Spare flip-flops wait for a metal-only fix, with inputs tied and no
    # chain, so they are counted apart by name. One that a fix has put in
    # service takes its scan enable from scan_en and a place on a chain.
    spares = {c for c in scan_flops if re.match(r"spare_g\d+_", c)
              and netlist.source(design.pin_net.get((c, "SCE"))) != "scan_en"}
    scan_flops -= spares
    other_flops = sorted({m for c, (m, _) in design.components.items() if re.match(r"sg13g2_s?df", m) and m != s["scan_cell"]})
    check.expect(not other_flops, "every flip-flop is %s (%d and %d spare)%s" % (s["scan_cell"], len(scan_flops), len(spares),
                 " (also %s)" % " ".join(other_flops) if other_flops else ""))
    chains = int(s["scan_core_chains"] + s["scan_gyro_chains"])
    visited = set()
    lengths = {}
    for index in range(chains):
        clock = "core_clk" if index < s["scan_core_chains"] else "gyro_clk"
        net = design.pins.get("scan_in[%d]" % index, {}).get("net")
        chain = []
        problem = ""
        while net is not None:
            loads = [(c, p) for c, p in netlist.fanout(net) if p == "SCD" and c in scan_flops]
            if not loads:
                break
            if len(loads) > 1:
                problem = "net %s feeds %d scan inputs" % (net, len(loads))
                break
            flop = loads[0][0]
            if flop in visited:
                problem = "%s is on two chains" % flop
                break
            visited.add(flop)
            chain.append(flop)
            net = design.pin_net.get((flop, "Q"))
        lengths.setdefault(clock, []).append(len(chain))
        end = "scan_out[%d]" % index
        gates = [c for c, p in netlist.fanout(net) if re.match(r"sg13g2_and2_", netlist.master(c))] if net else []
        ends_ok = any(netlist.source(design.pin_net.get((g, "X")), forward_to=end) == end
                      and any(netlist.source(design.pin_net.get((g, p))) == "scan_en" for p in ("A", "B")) for g in gates)
        clocks = {netlist.source(design.pin_net.get((flop, "CLK"))) for flop in chain}
        first_stage = chain and starts_synchronizer(netlist, design, chain[-1], scan_flops)
        notes = [problem] if problem else []
        if first_stage:
            notes.append("ends on a synchronizer's first stage")
        if not ends_ok:
            notes.append("%s is not scan_en AND the last Q" % end)
        check.expect(chain and not notes and clocks == {clock},
                     "chain %d: %d flip-flops on %s, %s = scan_en AND last Q%s"
                     % (index, len(chain), ", ".join(sorted(str(c) for c in clocks)) or "nothing", end,
                        "".join(", " + note for note in notes)))
    check.expect(visited == scan_flops, "every scan flip-flop is on a chain (%d of %d)" % (len(visited), len(scan_flops)))
    for clock, counts in sorted(lengths.items()):
        spread = max(counts) / float(min(counts)) - 1 if min(counts) else 1.0
        check.expect(spread <= s["scan_length_tolerance"], "%s chains from %d to %d flip-flops, within %.0f %%"
                     % (clock, min(counts), max(counts), 100 * s["scan_length_tolerance"]))
    enables = [c for c in scan_flops if netlist.source(design.pin_net.get((c, "SCE"))) != "scan_en"]
    check.expect(not enables, "every scan enable comes from scan_en%s" % (" (%s)" % " ".join(enables[:3]) if enables else ""))
    gates = [c for c, (m, _) in design.components.items() if m == "sg13g2_slgcp_1"]
    loose = [g for g in gates if netlist.source(design.pin_net.get((g, "SCE"))) != "scan_en"]
    check.expect(not loose, "every clock gate's SCE comes from scan_en (%d gates)" % len(gates))

    print("\ncheck_floorplan: %s, %d failures" % ("FAIL" if check.failures else "PASS", check.failures))
    return 1 if check.failures else 0


def component_box(place, size):
    width, height = size if place[2] in ("N", "S", "FN", "FS") else size[::-1]
    return (place[0], place[1], place[0] + width, place[1] + height)


def starts_synchronizer(netlist, design, flop, scan_flops):
    """D from an input port, or from a flip-flop on another clock, through buffers and inverters."""
    clock = netlist.source(design.pin_net.get((flop, "CLK")))
    net = design.pin_net.get((flop, "D"))
    for _ in range(8):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return False
        component, _ = driver
        if component == "PIN":
            return True
        if component in scan_flops:
            return netlist.source(design.pin_net.get((component, "CLK"))) != clock
        inputs = netlist.inputs(component)
        if len(inputs) != 1:
            return False
        net = design.pin_net.get((component, inputs[0]))
    return False


if __name__ == "__main__":
    sys.exit(main())
