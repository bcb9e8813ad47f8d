#!/usr/bin/env python3
"""Registers of a gate netlist that drive no functional logic

A register is live when a path through combinational cells and other live
registers leads from its output to an output port or to a macro's input.
Scan outputs count as test logic, not function, so the scan chain alone
keeps no register live. Spare flip-flops (spare_g*) are counted apart. The script prints the registers that are not
live, by unit, and exits 1 if there is any, or if the netlist or a
Liberty file cannot be read.

usage: dead_registers.py NETLIST LIBERTY... [--allow-port PORT]...
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_PORTS = {"scan_out"}

# Spare cells of the layout, placed for metal-only fixes, have tied inputs
# and open outputs, so their flip-flops drive nothing until a fix uses them.
SPARE = re.compile(r"spare_g\d+_")


def fail(message):
    print(f"dead-registers: {message}")
    sys.exit(1)


# Read pin directions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        text = open(path).read()
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"inputs": set(), "outputs": set(), "register": False}
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]!]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
            if match and cell and pin:
                kind = "inputs" if match.group(1) == "input" else "outputs"
                cells[cell][kind].add(pin)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cell:
                cells[cell]["register"] = True
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


# Read instances and ports of a flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        fail(f"{path}: assign statements are not supported")
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    ports = {}
    for kind, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                       text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = (int(value) for value in bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);",
                         flags=re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.([A-Za-z0-9_!]+)\s*\(([^()]*)\)", body):
            nets = [net.strip() for net in nets.strip().strip("{}").split(",")]
            pins[pin] = [net for net in nets if net and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", net)]
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        fail(f"{path}: no instance found")
    return ports, instances


def unit_of(name):
    return name.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    print(f"dead-registers: {args.netlist}: {len(instances)} instances, {len(ports)} port bits")

    # Index drivers and loads of each net
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, nets in pins.items():
            if pin in cells[cell]["outputs"]:
                for net in nets:
                    driver[net] = index

    # Walk back from functional outputs and macro inputs
    seeds = [net for net, kind in ports.items()
             if kind == "output" and net.split("[")[0] not in SCAN_PORTS]
    macros = [index for index, (cell, _, _) in enumerate(instances)
              if not cells[cell]["register"] and cells[cell]["outputs"]
              and cell.startswith("RM_")]
    for index in macros:
        cell, _, pins = instances[index]
        seeds += [net for pin, nets in pins.items() if pin in cells[cell]["inputs"] for net in nets]
    live = set(macros)
    stack = list(seeds)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        index = driver.get(net)
        if index is None or index in live:
            continue
        live.add(index)
        cell, _, pins = instances[index]
        stack += [net for pin, nets in pins.items() if pin in cells[cell]["inputs"] for net in nets]

    # Report registers outside the live set
    registers = [index for index, (cell, _, _) in enumerate(instances) if cells[cell]["register"]]
    spares = [instances[index][1] for index in registers if index not in live and SPARE.match(instances[index][1])]
    dead = [instances[index][1] for index in registers if index not in live and not SPARE.match(instances[index][1])]
    by_unit = defaultdict(list)
    for name in dead:
        by_unit[unit_of(name)].append(name)
    print(f"dead-registers: {len(registers)} registers, {len(registers) - len(dead) - len(spares)} live, "
          f"{len(spares)} spare, {len(dead)} drive no functional logic")
    for unit in sorted(by_unit):
        names = by_unit[unit]
        print(f"  {unit}: {len(names)}, such as {', '.join(sorted(names)[:4])}")
    if not registers:
        fail("no register found")
    sys.exit(1 if dead else 0)


if __name__ == "__main__":
    main()
