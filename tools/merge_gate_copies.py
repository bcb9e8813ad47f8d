#!/usr/bin/env python3
"""Netlist copy with the clock tree's gate copies folded into their gates."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def fail(message):
    print(f"merge_gate_copies: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="the clock gate cell")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Read every instance's pins
    instances = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        instances[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
        spans[name] = match.span()

    # Trace a net back through buffers and inverters to its source
    drivers = {}
    inverted = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell) and "X" in pins:
            drivers[pins["X"]] = pins.get("A")
        elif INVERTER.match(cell) and "Y" in pins:
            inverted[pins["Y"]] = pins.get("A")

    def source_net(net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in drivers:
                net = drivers[net]
            elif net in inverted:
                net = inverted[net]
                inversions += 1
            else:
                break
        return f"{'not ' if inversions % 2 else ''}{net}"

    # Fold each copy into its gate where both take the same enables
    renames = {}
    removed = []
    for name, (cell, pins) in sorted(instances.items()):
        match = re.match(r"(.*)_copy\d+$", name.lstrip("\\"))
        if cell != args.cell or not match:
            continue
        gate_name = match.group(1)
        gate = instances.get(gate_name) or instances.get("\\" + gate_name)
        if gate is None or gate[0] != args.cell:
            fail(f"{name} has no gate {gate_name} of cell {args.cell}")
        for pin in ("GATE", "SCE"):
            if source_net(pins[pin]) != source_net(gate[1][pin]):
                fail(f"{name} takes {pin} from {source_net(pins[pin])}, its gate from {source_net(gate[1][pin])}")
        renames[pins["GCLK"]] = gate[1]["GCLK"]
        removed.append(name)
    print(f"merge_gate_copies: {len(removed)} copies of {args.cell} folded into their gates")

    # Drop the copies and join their outputs to their gates' outputs
    for name in sorted(removed, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net not in renames:
            return match.group(0)
        target = renames[net]
        return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"

    text = PIN.sub(rename, text)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
