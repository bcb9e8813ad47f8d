#!/usr/bin/env python3
# Timing excerpts for run records

import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "func_120", "shift", "mbist")
CORNERS = ("slow", "fast")
CLOCKS = ("core_clk", "gyro_clk")
CLOCK_MODE = "func"
PATH_LINES = 5


class Missing(Exception):
    pass


def progress(message):
    print("timing_excerpt: " + message, file=sys.stderr)


def read_text(path):
    if not os.path.isfile(path):
        raise Missing("no file %s" % path)
    with open(path) as handle:
        return handle.read()


# Corner folders are named after the corner's Liberty (slow_1p08V_125C) in
# sign-off and plainly (slow) in the flow's reports.
def corner_folder(mode_folder, corner):
    if not os.path.isdir(mode_folder):
        raise Missing("no folder %s" % mode_folder)
    names = [name for name in sorted(os.listdir(mode_folder))
             if name == corner or name.startswith(corner + "_")]
    if len(names) != 1:
        raise Missing("%s has %d folders of the %s corner" % (mode_folder, len(names), corner))
    return os.path.join(mode_folder, names[0])


# Paths of a report_checks report
def read_paths(path):
    return parse_paths(read_text(path), path)


def parse_paths(text, path):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            if block.strip():
                raise Missing("%s: text before the first path" % path)
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s*[-\d.]+\s+data arrival time$", block, re.M)
        if not (start and end and group and slack and arrival):
            raise Missing("%s: a path without start, end, group, arrival or slack" % path)
        launch = block[:arrival.end()].splitlines()
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "lines": data_lines(launch, start.group(1), path),
        })
    if not paths:
        raise Missing("%s holds no path" % path)
    return paths


# Keep the data path from the start point to the arrival
def data_lines(launch, start, path):
    table = [index for index, line in enumerate(launch) if line.startswith("-----")]
    if not table:
        raise Missing("%s: a path without its table" % path)
    rows = launch[table[0] + 1:]
    first = None
    for index, line in enumerate(rows):
        if re.search(r" [\^v] %s(/| \()" % re.escape(start), line):
            first = index
            break
    if first is None:
        raise Missing("%s: start point %s not found in its path" % (path, start))
    lines = [line.rstrip() for line in rows[first:] if line.strip()]
    if len(lines) > PATH_LINES:
        lines = lines[:2] + ["    ..."] + lines[-(PATH_LINES - 2):]
    return lines


def worst(paths):
    return min(paths, key=lambda item: item["slack"])


# Clock arrivals at the registers: sign-off's table, or the flow's
def read_arrivals(folder):
    arrivals = {}
    table = os.path.join(folder, "sta.tsv")
    if os.path.isfile(table):
        for line in read_text(table).splitlines():
            fields = line.split("\t")
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
    else:
        for line in read_text(os.path.join(folder, "clocks.tsv")).splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise Missing("%s: unreadable line %r" % (os.path.join(folder, "clocks.tsv"), line))
            arrivals.setdefault(fields[0], []).append(float(fields[2]))
    for clock in CLOCKS:
        if not arrivals.get(clock):
            raise Missing("%s: no register arrivals of %s" % (folder, clock))
    return arrivals


# Sign-off's table names the worst slacks, which the reports must hold
def check_worst(folder, setup, hold):
    table = os.path.join(folder, "sta.tsv")
    stated = {}
    if not os.path.isfile(table):
        return stated
    for line in read_text(table).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            stated[fields[1]] = float(fields[2])
    for kind, found in (("max", setup), ("min", hold)):
        if kind not in stated:
            raise Missing("%s: no worst %s slack" % (table, kind))
        if abs(stated[kind] - found) > 0.0005:
            raise Missing("%s: worst %s slack %.4f, but the report's worst path has %.4f"
                          % (table, kind, stated[kind], found))
    return stated


def collect(source):
    timing = os.path.join(source, "timing")
    if not os.path.isdir(timing):
        timing = source
    figures = {"paths": {}, "clocks": {}}
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(os.path.join(timing, mode), corner)
            progress("reading %s" % folder)
            setup = worst(read_paths(os.path.join(folder, "setup.rpt")))
            hold = worst(read_paths(os.path.join(folder, "hold.rpt")))
            stated = check_worst(folder, setup["slack"], hold["slack"])
            setup["slack"] = stated.get("max", setup["slack"])
            hold["slack"] = stated.get("min", hold["slack"])
            figures["paths"][mode, corner] = (setup, hold)
            for clock, values in read_arrivals(folder).items():
                if clock in CLOCKS:
                    figures["clocks"][mode, clock, corner] = values
    return figures


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def excerpt(figures, kind):
    out = [".. table:: Worst paths, %s" % kind, ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, path in zip(("setup", "hold"), figures["paths"][mode, corner]):
                rows.append((mode, corner, check, "%.3f" % path["slack"],
                             "``%s``" % path["start"], "``%s``" % path["end"]))
    out += ["   " + line for line in rst_table(
        ("Mode", "Corner", "Check", "Slack (ns)", "Start point", "End point"), rows)]

    for mode in MODES:
        for corner in CORNERS:
            out += ["", "Mode %s, %s corner:" % (mode, corner), "", ".. code-block:: text", ""]
            for check, path in zip(("setup", "hold"), figures["paths"][mode, corner]):
                out.append("   %s %.4f ns, group %s" % (check, path["slack"], path["group"]))
                out += ["   " + line for line in path["lines"]]

    rows = []
    for mode in MODES:
        for clock in CLOCKS:
            for corner in CORNERS:
                values = figures["clocks"][mode, clock, corner]
                rows.append((mode, clock, corner, len(values), "%.3f" % min(values),
                             "%.3f" % (sum(values) / len(values)), "%.3f" % max(values),
                             "%.3f" % (max(values) - min(values))))
    out += ["", ".. table:: Clocks at the registers", ""]
    out += ["   " + line for line in rst_table(
        ("Mode", "Clock", "Corner", "Registers", "Insertion min (ns)", "Insertion mean (ns)",
         "Insertion max (ns)", "Skew (ns)"), rows)]
    return out


# Figures of the run that the comparison covers
def run_figures(figures):
    paths = figures["paths"]
    return {
        "setup_func_slow": paths["func", "slow"][0]["slack"],
        "setup_func_120_slow": paths["func_120", "slow"][0]["slack"],
        "setup_shift_slow": paths["shift", "slow"][0]["slack"],
        "setup": min(paths[key][0]["slack"] for key in paths),
        "hold_fast": min(paths[mode, "fast"][1]["slack"] for mode in MODES),
        "hold": min(paths[key][1]["slack"] for key in paths),
        "latency_core_slow": mean(figures["clocks"][CLOCK_MODE, "core_clk", "slow"]),
        "skew": max(max(values) - min(values) for key, values in figures["clocks"].items()
                    if key[0] == CLOCK_MODE and key[2] == "slow"),
    }


def mean(values):
    return sum(values) / len(values)


# Reference figures from a run record's table and its recorded CSV
RECORD_ROWS = {
    "setup_func_slow": ("Setup slack, slow corner, func",),
    "setup_shift_slow": ("Setup slack, slow corner, shift",),
    "hold_fast": ("Hold slack, fast corner, every mode",),
    "latency_core_slow": ("Clock latency, core_clk, slow", "Insertion delay, core_clk, slow"),
    "skew": ("Clock skew at the registers", "Skew at the registers, slow"),
}
CSV_ROWS = {"setup": "setup_slack_ns", "hold": "hold_slack_ns"}
LABELS = (
    ("setup", "Worst setup slack"),
    ("setup_func_slow", "Setup slack, func, slow"),
    ("setup_shift_slow", "Setup slack, shift, slow"),
    ("hold", "Worst hold slack"),
    ("hold_fast", "Hold slack, fast, every mode"),
    ("latency_core_slow", "Insertion delay, core_clk, slow"),
    ("skew", "Skew at the registers, slow"),
)


def reference_figures(record, table):
    text = read_text(record)
    reference = {}
    for key, labels in RECORD_ROWS.items():
        pattern = r"^\s*(?:%s)\s+(-?[\d.]+) ns(?:\s+\(.*\))?\s*$" % "|".join(map(re.escape, labels))
        match = re.search(pattern, text, re.M)
        if not match:
            raise Missing("%s: no row '%s'" % (record, labels[0]))
        reference[key] = float(match.group(1))
    rows = {}
    with open(table) as handle:
        for row in csv.DictReader(handle):
            rows[row["figure"]] = row["value"]
    for key, figure in CSV_ROWS.items():
        if figure not in rows:
            raise Missing("%s: no figure %s" % (table, figure))
        reference[key] = float(rows[figure])
    return reference


def compare(figures, record, table, before, after, kind):
    reference = reference_figures(record, table)
    now = run_figures(figures)
    rows = []
    for key, label in LABELS:
        change = round(now[key], 3) - round(reference[key], 3)
        rows.append((label, "%.3f" % reference[key], "%.3f" % now[key], "%+.3f" % (round(change, 3) + 0.0)))
    out = [".. table:: Timing against %s, %s" % (before, kind), ""]
    out += ["   " + line for line in rst_table(
        ("Figure (ns)", before, after, "Change"), rows)]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a sign-off output folder or the flow's timing folder")
    parser.add_argument("--compare", nargs=2, metavar=("RECORD", "CSV"),
                        help="a run record and its recorded figures to compare against")
    parser.add_argument("--before", default="r10")
    parser.add_argument("--after", default="this run")
    args = parser.parse_args()

    try:
        figures = collect(args.source)
        kind = "sign-off" if os.path.isfile(os.path.join(args.source, "report.json")) else "flow timing"
        if args.compare:
            progress("comparing with %s and %s" % tuple(args.compare))
            lines = compare(figures, args.compare[0], args.compare[1], args.before, args.after, kind)
        else:
            lines = excerpt(figures, kind)
    except (Missing, ValueError, KeyError) as error:
        sys.exit("timing_excerpt: FAIL %s" % error)
    print("\n".join(lines))
    progress("done")


if __name__ == "__main__":
    main()
