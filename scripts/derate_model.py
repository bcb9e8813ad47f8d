#!/usr/bin/env python3
"""Derate the delay arcs of a written timing model"""

import argparse
import re
import sys

DELAYS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
          "min_clock_tree_path", "max_clock_tree_path"}
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "min_pulse_width", "minimum_period",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
TABLES = ("cell_rise", "cell_fall")
QUOTED = re.compile(r'"[^"]*"')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def timing_kind(lines):
    """Read the timing type of a timing group and whether it is the early one."""
    kind = "combinational"
    early = False
    for line in lines:
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            early = True
    return kind, early or kind == "min_clock_tree_path"


def scale_group(lines, factor):
    """Multiply the values of the group's delay tables; leave axes and transitions alone."""

    def scale(quoted):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", quoted.group(0))

    table = False
    values = False
    tables = 0
    written = []
    for line in lines:
        if re.match(rf"\s*({'|'.join(TABLES)})\s*\(", line):
            table = True
            tables += 1
        if table and "values(" in line:
            values = True
        if values:
            line = QUOTED.sub(scale, line)
            if ");" in line:
                values = False
        elif table and re.match(r"\s*}\s*$", line):
            table = False
        written.append(line)
    return written, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="model as written by the timer")
    parser.add_argument("target", help="derated model")
    parser.add_argument("--early", type=float, required=True, help="derate of early delays")
    parser.add_argument("--late", type=float, required=True, help="derate of late delays")
    arguments = parser.parse_args()

    # Copy the model, derating each delay arc as a whole
    counts = {}
    output = []
    group = None
    depth = 0
    with open(arguments.source) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*{", line):
            group = []
            depth = 0
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        kind, early = timing_kind(group)
        if kind in DELAYS:
            factor = arguments.early if early else arguments.late
            group, tables = scale_group(group, factor)
            if tables == 0:
                sys.exit(f"derate_model: {arguments.source}:{number}: {kind} arc without a delay table")
            label = f"{kind} {'early' if early else 'late'}"
            counts[label] = counts.get(label, 0) + 1
        elif kind not in CHECKS:
            sys.exit(f"derate_model: {arguments.source}:{number}: unknown timing type {kind}")
        output += group
        group = None
    if group is not None:
        sys.exit(f"derate_model: {arguments.source}: a timing group does not end")
    if not counts:
        sys.exit(f"derate_model: {arguments.source} has no delay arc")

    # Name the derates in the model's head
    head = f"/* Delay arcs derated by {arguments.early:g} early and {arguments.late:g} late */\n"
    for index, line in enumerate(output):
        if line.lstrip().startswith("library"):
            output.insert(index + 1, "  " + head)
            break
    else:
        sys.exit(f"derate_model: {arguments.source} has no library group")
    with open(arguments.target, "w") as handle:
        handle.writelines(output)
    for label, count in sorted(counts.items()):
        print(f"derate_model: {label}: {count} arcs times "
              f"{arguments.early if label.endswith('early') else arguments.late:g}")
    print(f"derate_model: wrote {arguments.target}")


if __name__ == "__main__":
    main()
