#!/usr/bin/env python3
"""Final-stage slack against sign-off's"""

import argparse
import json
import math
import sys

CORNERS = ("slow", "fast")


def fail(message):
    print(f"final_slack: FAIL {message}")
    sys.exit(1)


def read_table(path, modes):
    """Read the stage's table as {(mode, corner): (setup, hold)} in ns."""
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:4] != ["mode", "corner", "setup_ns", "hold_ns"]:
        fail(f"{path}: no heading line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            setup, hold = float(words[2]), float(words[3])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {line!r}")
        if not (math.isfinite(setup) and math.isfinite(hold)):
            fail(f"{path}:{number}: slack is not a number in {line!r}")
        if (words[0], words[1]) in rows:
            fail(f"{path}:{number}: {words[0]} at {words[1]} given twice")
        rows[(words[0], words[1])] = (setup, hold)
    missing = [f"{mode} at {corner}" for mode in modes for corner in CORNERS if (mode, corner) not in rows]
    if missing:
        fail(f"{path}: no slack for {', '.join(missing)}")
    return rows


def read_signoff(path):
    """Read sign-off's worst setup and hold slack, and its figures, in ns."""
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    worst = {}
    for name in ("setup_slack_ns", "hold_slack_ns"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: no figure {name}")
        worst[name] = float(value)
    return worst, figures


def mode_figure(figures, check, mode, corner):
    """Sign-off's figure for one mode and corner, whose name also holds the library's corner."""
    prefix = f"{check}_slack_{mode}_{corner}_"
    found = [value for name, value in figures.items() if name.startswith(prefix) and name.endswith("_ns")]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="slack table of the final stage")
    parser.add_argument("--signoff", help="report.json of a sign-off run with slack")
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference allowed, in ns")
    parser.add_argument("--least-setup", type=float,
                        help="least setup slack of every mode at the slow corner, in ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"],
                        help="modes of the table, each as TABLE or TABLE=SIGNOFF where sign-off names it otherwise")
    arguments = parser.parse_args()
    names = dict(mode.split("=", 1) if "=" in mode else (mode, mode) for mode in arguments.modes)
    modes = list(names)

    # Print the stage's figures by mode
    rows = read_table(arguments.table, modes)
    print(f"final_slack: {arguments.table}, modes {' '.join(modes)}")
    for mode in modes:
        setup = rows[(mode, "slow")][0]
        hold = rows[(mode, "fast")][1]
        print(f"final_slack:   {mode:6s} setup {setup:8.4f} ns (slow)  hold {hold:8.4f} ns (fast)")
    flow_setup = min(rows[(mode, "slow")][0] for mode in modes)
    flow_hold = min(rows[(mode, "fast")][1] for mode in modes)
    print(f"final_slack: flow worst setup {flow_setup:.4f} ns, worst hold {flow_hold:.4f} ns")
    if arguments.least_setup is not None:
        short = [mode for mode in modes if rows[(mode, "slow")][0] < arguments.least_setup]
        if short:
            fail(f"setup slack under {arguments.least_setup:g} ns in {', '.join(short)}")
        print(f"final_slack: every mode's setup slack is {arguments.least_setup:g} ns or more")
    if arguments.signoff is None:
        return

    # Compare with sign-off's worst figures
    worst, figures = read_signoff(arguments.signoff)
    print(f"final_slack: {arguments.signoff}")
    for mode in modes:
        setup = mode_figure(figures, "setup", names[mode], "slow")
        hold = mode_figure(figures, "hold", names[mode], "fast")
        if setup is not None and hold is not None:
            print(f"final_slack:   {mode:6s} setup {setup:8.4f} ns (slow)  hold {hold:8.4f} ns (fast), "
                  f"flow {rows[(mode, 'slow')][0] - setup:+.4f} and {rows[(mode, 'fast')][1] - hold:+.4f} ns")
    faults = []
    for name, flow in (("setup_slack_ns", flow_setup), ("hold_slack_ns", flow_hold)):
        difference = flow - worst[name]
        print(f"final_slack: {name}: flow {flow:.4f}, sign-off {worst[name]:.4f}, difference {difference:+.4f} ns")
        if abs(difference) > arguments.limit:
            faults.append(f"{name} differs by {difference:+.4f} ns, over {arguments.limit:g} ns")
    for fault in faults:
        print(f"final_slack: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"final_slack: PASS, both within {arguments.limit:g} ns of sign-off")


if __name__ == "__main__":
    main()
