#!/usr/bin/env python3
"""Final-stage slack against sign-off's"""

import argparse
import json
import math
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = (("setup", 0), ("hold", 1))


def fail(message):
    print(f"final_slack: FAIL {message}")
    sys.exit(1)


def mode_names(specs):
    """Map each mode of the table to sign-off's name for it, from TABLE or TABLE=SIGNOFF."""
    names = {}
    for spec in specs:
        table, _, signoff = spec.partition("=")
        signoff = signoff or table
        if not re.fullmatch(r"\w+", table) or not re.fullmatch(r"\w+", signoff):
            fail(f"cannot read the mode {spec!r}")
        if table in names:
            fail(f"mode {table} given twice")
        names[table] = signoff
    return names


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


def read_figures(path):
    """Read the figures of a sign-off run's report.json."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    return figures


def mode_figure(figures, check, mode, corner):
    """Sign-off's figure for one mode and corner, as (name, value, problem)."""
    pattern = f"{check}_slack_{mode}_{corner}_*_ns"
    full_name = rf"{check}_slack_{mode}_{corner}_[0-9a-z]+V_m?[0-9]+C_ns"
    names = [name for name in figures if re.fullmatch(full_name, name)]
    if not names:
        return pattern, None, "no figure"
    if len(names) > 1:
        return pattern, None, f"{len(names)} figures ({', '.join(sorted(names))})"
    value = figures[names[0]]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return names[0], None, f"not a number ({value!r})"
    return names[0], float(value), None


def compare(rows, names, figures, report, limit):
    """Print one row for each mode, corner and check, and return the faults."""
    faults = []
    print(f"final_slack:   {'mode':9s} {'corner':6s} {'check':5s} {'flow':>8s} {'sign-off':>8s} "
          f"{'difference':>10s}  {'result':6s} figure")
    for mode, signoff_mode in names.items():
        for corner in CORNERS:
            for check, column in CHECKS:
                flow = rows[(mode, corner)][column]
                name, value, problem = mode_figure(figures, check, signoff_mode, corner)
                if problem is not None:
                    print(f"final_slack:   {mode:9s} {corner:6s} {check:5s} {flow:8.4f} {'-':>8s} {'-':>10s}  "
                          f"{'FAIL':6s} {name}: {problem}")
                    faults.append(f"{mode} {corner} {check}: {problem} for {name} in {report}")
                    continue
                difference = flow - value
                over = abs(round(difference, 6)) > limit
                print(f"final_slack:   {mode:9s} {corner:6s} {check:5s} {flow:8.4f} {value:8.4f} "
                      f"{difference:+10.4f}  {'FAIL' if over else 'pass':6s} {name}")
                if over:
                    faults.append(f"{mode} {corner} {check} differs by {difference:+.4f} ns from {report}, "
                                  f"over {limit:g} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="slack table of the final stage")
    parser.add_argument("--signoff", nargs="+", action="append", default=[], metavar=("REPORT", "MODE"),
                        help="report.json of a sign-off run with slack, then the table's modes that it times, "
                             "each as TABLE or TABLE=SIGNOFF (those of --modes if none); may be repeated")
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference allowed, in ns")
    parser.add_argument("--least-setup", type=float,
                        help="least setup slack of every mode at the slow corner, in ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"],
                        help="modes of the table, each as TABLE or TABLE=SIGNOFF where sign-off names it otherwise")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if not (math.isfinite(arguments.limit) and arguments.limit >= 0):
        fail(f"cannot compare within {arguments.limit} ns")

    # Take the table's modes, and those that each sign-off run times
    names = mode_names(arguments.modes)
    runs = [(specs[0], mode_names(specs[1:]) if len(specs) > 1 else names) for specs in arguments.signoff]
    modes = list(dict.fromkeys(list(names) + [mode for _, run_names in runs for mode in run_names]))

    # Print the stage's figures by mode
    rows = read_table(arguments.table, modes)
    print(f"final_slack: {arguments.table}, modes {' '.join(modes)}")
    for mode in modes:
        setup = rows[(mode, "slow")][0]
        hold = rows[(mode, "fast")][1]
        print(f"final_slack:   {mode:8s} setup {setup:8.4f} ns (slow)  hold {hold:8.4f} ns (fast)")
    if arguments.least_setup is not None:
        short = [mode for mode in names if rows[(mode, "slow")][0] < arguments.least_setup]
        if short:
            fail(f"setup slack under {arguments.least_setup:g} ns in {', '.join(short)}")
        print(f"final_slack: every mode's setup slack is {arguments.least_setup:g} ns or more")
    if not runs:
        return

    # Compare every mode at both corners with each sign-off run
    faults = []
    count = 0
    for report, run_names in runs:
        figures = read_figures(report)
        print(f"final_slack: against {report}, modes "
              f"{' '.join(mode if mode == name else f'{mode}={name}' for mode, name in run_names.items())}, "
              f"slack in ns, within {arguments.limit:g} ns")
        faults += compare(rows, run_names, figures, report, arguments.limit)
        count += len(run_names) * len(CORNERS) * len(CHECKS)
    for fault in faults:
        print(f"final_slack: FAIL {fault}")
    if faults:
        print(f"final_slack: FAIL {len(faults)} of {count} comparisons")
        sys.exit(1)
    print(f"final_slack: PASS, all {count} comparisons within {arguments.limit:g} ns of sign-off")


if __name__ == "__main__":
    main()
