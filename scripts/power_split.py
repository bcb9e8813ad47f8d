"""Split the sign-off power of the block by unit and by kind.

Reads the instance table and the activity annotation that the sign-off
command's power check wrote (power/instances.tsv, activity/activity.tcl in
its run folder), and the typical Liberty of the cells and of the SRAM, the
corner at which that check reports.

Kinds:
  clock tree        the tree's buffers: internal power and the clock nets'
                    switching, sinks' pin capacitance included
  clock gates       the clock gate cells and the nets that they drive
  register clock    each register's clock pin: the Liberty energy of a clock
                    edge times the pin's edges, an estimate (the timer gives
                    a register's power as one figure)
  register data     the rest of each register's power: data and output
                    transitions, and the switching of its output net
  SRAM read, write  each macro's clock edges weighted by the probability of
  and idle clock    each state of its enables, from the annotated duty of the
                    enables, taken as independent of each other
  SRAM pins         the rest of each macro's power (its input pins)
  logic             every other cell's internal and switching power
  leakage           every cell's leakage

Units are the instance's first name component (u_pose_file, ...); the tree's
buffers (with the trunk's root, hubs and taps, and the capture and SRAM read
clock buffers that the tree stage adds), repair buffers at the top and spare cells each form a unit of their
own. Prints a table in reStructuredText and writes a TSV if asked.
"""

import argparse
import collections
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import liberty  # noqa: E402

NOMINAL_SLEW_NS = 0.1
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
KINDS = ["clock tree", "clock gates", "register clock", "register data", "SRAM read", "SRAM write",
         "SRAM idle clock", "SRAM pins", "logic", "leakage"]


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_split: no activity lines in {path}")
    return activity


def table_value(group):
    """Value of a rise_power or fall_power table at the nominal slew."""
    values = liberty.numbers(group.complex["values"][0])
    if "index_1" not in group.complex:
        return values[0]
    axis = liberty.numbers(group.complex["index_1"][0])
    return liberty.interpolate(axis, values[:len(axis)], NOMINAL_SLEW_NS)


def clock_pin_states(cell):
    """The internal power states of each clock pin: (when, energy in pJ of
    a rising plus a falling edge), 'when' empty for a state without one."""
    states = {}
    for pin in cell.find("pin"):
        # The SRAM's Liberty marks no pin as a clock: take its *_CLK pins
        if pin.attributes.get("clock") != "true" and not pin.name().endswith("_CLK"):
            continue
        terms = []
        for power in pin.find("internal_power"):
            energy = sum(table_value(group) for kind in ("rise_power", "fall_power") for group in power.find(kind))
            terms.append((power.attributes.get("when", ""), energy))
        if terms:
            states[pin.name()] = terms
    return states


def block_after(text, start):
    """The text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def macro_clock_states(path):
    """The clock pins' internal power states of a macro's Liberty, read by
    pattern: the SRAM's file leaves out semicolons that the block reader
    needs. Returns {cell: {pin: [(when, energy in pJ)]}} for scalar tables."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    macros = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = block_after(text, cell.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+_CLK)\"?\s*\)", body):
            terms = []
            pin_body = block_after(body, pin.end())
            for power in re.finditer(r"internal_power\s*\(\s*\)", pin_body):
                power_body = block_after(pin_body, power.end())
                when = re.search(r'when\s*:\s*"([^"]*)"', power_body)
                values = re.findall(r'(?:rise|fall)_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)', power_body)
                if when and values:
                    terms.append((when.group(1), sum(float(value) for value in values)))
            if terms:
                pins[pin.group(1)] = terms
        macros[cell.group(1)] = pins
    return macros


def duties_by_instance(activity):
    """Each instance's pins with their duty, from the pins' activity."""
    table = collections.defaultdict(dict)
    for key, (_, high) in activity.items():
        instance, _, pin = key.rpartition(".")
        table[instance][pin] = high
    return table


def state_probability(when, duty):
    """Probability of a product of literals, the signals taken as independent,
    as the timer weighs the states of a pin's internal power."""
    probability = 1.0
    for literal in re.findall(r"!?\s*\w+", when):
        literal = literal.replace(" ", "")
        name = literal.lstrip("!")
        high = duty.get(name, 0.0)
        probability *= (1.0 - high) if literal.startswith("!") else high
    return probability


def state_kind(when):
    literals = {lit.replace(" ", "") for lit in re.findall(r"!?\s*\w+", when)}
    enabled = any(lit.endswith("MEN") and not lit.startswith("!") for lit in literals)
    writes = any(lit.endswith("WEN") and not lit.startswith("!") for lit in literals)
    if not enabled:
        return "SRAM idle clock"
    return "SRAM write" if writes else "SRAM read"


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("u_"):
        return first
    if first.startswith(("clkbuf", "clkload", "capture_clock", "sram_read_clock", "clock_root", "clock_hub", "clock_tap")):
        return "clock tree"
    if first.startswith("spare"):
        return "spares"
    if first.startswith(("FILLER", "TAP", "ANTENNA", "PHY")):
        return "physical cells"
    return "top-level buffers and ports"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' typical Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--tsv")
    parser.add_argument("--title", default="Power by unit and kind")
    parser.add_argument("--source", default="sign-off's power check", help="what the tables came from, for the header")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        for cell in liberty.parse(path).find("cell"):
            cells[cell.name()] = cell
    macros = {}
    for path in args.macro_liberty:
        macros.update(macro_clock_states(path))
    activity = read_activity(args.activity)
    duties = duties_by_instance(activity)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    registers = collections.Counter()
    total = 0.0
    sram_reads = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell_name = row["instance"], row["cell"]
            internal = float(row["internal_w"])
            switching = float(row["switching_w"])
            leakage = float(row["leakage_w"])
            total += internal + switching + leakage
            unit = unit_of(name)
            counts[unit] += 1
            cell = cells.get(cell_name)
            if cell is None and cell_name not in macros:
                sys.exit(f"power_split: no Liberty cell {cell_name} for {name}")
            table[unit]["leakage"] += leakage
            dynamic = internal + switching
            if unit == "clock tree":
                table[unit]["clock tree"] += dynamic
            elif cell_name in macros:
                duty = duties.get(name, {})
                left = dynamic
                for pin, terms in macros[cell_name].items():
                    edges = activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / 2.0
                    for when, energy in terms:
                        part = edges * state_probability(when, duty) * energy * 1e-12
                        kind = state_kind(when)
                        table[unit][kind] += part
                        left -= part
                        if kind == "SRAM read":
                            sram_reads += edges * state_probability(when, duty)
                table[unit]["SRAM pins"] += left
            elif "lgcp" in cell_name:
                table[unit]["clock gates"] += dynamic
            elif cell.find("ff") or cell.find("latch"):
                duty = duties.get(name, {})
                clock_part = 0.0
                for pin, terms in clock_pin_states(cell).items():
                    edges = activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / 2.0
                    clock_part += sum(edges * state_probability(when, duty) * energy * 1e-12 for when, energy in terms)
                clock_part = min(clock_part, internal)
                table[unit]["register clock"] += clock_part
                table[unit]["register data"] += dynamic - clock_part
                registers[unit] += 1
            else:
                table[unit]["logic"] += dynamic

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    heads = ["Unit", "Cells", "Registers"] + KINDS + ["Total"]
    widths = [30] + [max(len(head), 9) for head in heads[1:]]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Written by scripts/power_split.py from the instance table and activity of {args.source}")
    print()
    print(f".. table:: {args.title}: power in mW at sign-off's workload, {total * 1e3:.2f} mW in all, "
          f"{sram_reads:.4g} SRAM reads a second")
    print()
    print("   " + rule)
    print("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)))
    print("   " + rule)
    rows = []
    for unit in units + ["total"]:
        if unit == "total":
            values = [sum(table[u][kind] for u in units) for kind in KINDS]
            cells_count, regs = sum(counts.values()), sum(registers.values())
        else:
            values = [table[unit][kind] for kind in KINDS]
            cells_count, regs = counts[unit], registers[unit]
        line = [unit, str(cells_count), str(regs)] + [f"{value * 1e3:.3f}" for value in values] + \
               [f"{sum(values) * 1e3:.3f}"]
        rows.append(line)
        print("   " + "  ".join(text.ljust(width) for text, width in zip(line, widths)))
    print("   " + rule)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(["unit", "cells", "registers"] + KINDS + ["total"]) + "\n")
            for line in rows:
                handle.write("\t".join(line) + "\n")


if __name__ == "__main__":
    main()
