#!/usr/bin/env python3
# Worst paths by group

import argparse
import os
import re
import sys
import textwrap

from timing_excerpt import CORNERS, MODES, Missing, parse_paths, read_text, rst_table

GROUPS = (
    ("core_to_core", "Register to register, core_clk"),
    ("gyro_to_gyro", "Register to register, gyro_clk"),
    ("input_to_register", "Input to register"),
    ("register_to_output", "Register to output"),
    ("register_to_macro", "Register to SRAM"),
    ("macro_to_register", "SRAM to register"),
    ("input_to_macro", "Input to SRAM"),
    ("macro_to_output", "SRAM to output"),
    ("input_to_output", "Input to output"),
    ("core_to_gyro", "core_clk to gyro_clk"),
    ("gyro_to_core", "gyro_clk to core_clk"),
    ("clock_gate", "Clock gate enable"),
)
HOPS = (
    ("loop_address", "Estimate to read address", "``estimate_row``", "``pose_entry``, ``address_fraction``"),
    ("loop_read", "Read address to read data", "``pose_entry``, ``address_fraction``",
     "``u_pose_file.read_data``, ``read_fraction``"),
    ("loop_operands", "Read data to projection", "``u_pose_file.read_data``, ``read_fraction``",
     "``u_projection``"),
    ("loop_projection", "Within the projection", "``u_projection``", "``u_projection``"),
    ("loop_estimate", "Projection to estimate", "``u_projection``", "``estimate_row``"),
)
CHECKS = ("setup", "hold")
WHOLE = "all"
NO_PATH = "No paths found."


def progress(message):
    print("path_groups: " + message, file=sys.stderr)


# Lines of a path report other than its table rows
HEADERS = (
    r"Startpoint: \S+( \(.+\))?",
    r"Endpoint: \S+( \(.+\))?",
    r"\s+\(.+\)",
    r"Path Group: .+",
    r"Path Type: (max|min)",
    r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description",
    r"-+",
)
ROW = r"\s*(-?\d+(\.\d+)?\s+)+([\^v] )?\S.*"


def check_lines(text, name):
    for line in text.splitlines():
        if not line.strip():
            continue
        if any(re.fullmatch(pattern, line) for pattern in HEADERS + (ROW,)):
            continue
        raise Missing("%s: unparsed line %r" % (name, line))


# Sections of one mode and corner, keyed by group and check
def read_sections(path):
    text = read_text(path)
    parts = re.split(r"^==== group (\S+) (\S+)\n", text, flags=re.M)
    if parts[0].strip():
        raise Missing("%s: text before the first group" % path)
    sections = {}
    for index in range(1, len(parts), 3):
        key = (parts[index], parts[index + 1])
        if key in sections:
            raise Missing("%s: group %s %s twice" % (path, key[0], key[1]))
        sections[key] = parts[index + 2]
    expected = {(group, check) for group in [item[0] for item in GROUPS + HOPS] + [WHOLE] for check in CHECKS}
    for key in sorted(expected - set(sections)):
        raise Missing("%s: no group %s %s" % (path, key[0], key[1]))
    for key in sorted(set(sections) - expected):
        raise Missing("%s: unknown group %s %s" % (path, key[0], key[1]))
    return sections


# Worst path of one section, or None where the group holds no path
def worst_path(text, name):
    if text.strip() == NO_PATH:
        return None
    check_lines(text, name)
    path = min(parse_paths(text, name), key=lambda item: item["slack"])
    pins = [re.search(r" [\^v] (\S+)", line) for line in path["lines"]]
    pins = [match.group(1) for match in pins if match]
    if not pins:
        raise Missing("%s: a path without its end pin" % name)
    path["end"] = pins[-1]
    return path


def collect(timing):
    figures = {}
    spef = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(timing, mode, corner)
            report = os.path.join(folder, "groups.rpt")
            progress("reading %s" % report)
            sections = read_sections(report)
            for (group, check), text in sections.items():
                name = "%s, group %s %s" % (report, group, check)
                figures[mode, corner, group, check] = worst_path(text, name)
            for check in CHECKS:
                whole = figures[mode, corner, WHOLE, check]
                if whole is None:
                    raise Missing("%s: no %s path at all" % (report, check))
                found = [path["slack"] for path in
                         (figures[mode, corner, group, check] for group, _ in GROUPS) if path]
                if not found or abs(min(found) - whole["slack"]) > 0.00005:
                    raise Missing("%s: worst %s path %s to %s (%.4f ns) lies outside every group"
                                  % (report, check, whole["start"], whole["end"], whole["slack"]))
                for hop, *_ in HOPS:
                    if figures[mode, corner, hop, check] is None:
                        raise Missing("%s: no %s path in the solver loop's hop %s" % (report, check, hop))
            spef[corner] = spef.get(corner, set()) | {read_text(os.path.join(folder, "parasitics.txt")).strip()}
    for corner in CORNERS:
        if len(spef[corner]) != 1:
            raise Missing("the %s corner read different parasitics in different modes" % corner)
    return figures, {corner: spef[corner].pop() for corner in CORNERS}


def slack(path):
    return "%.3f" % path["slack"] if path else "no path"


def loop_worst(figures, mode, corner, check):
    hops = [(figures[mode, corner, hop, check], label) for hop, label, *_ in HOPS]
    return min(hops, key=lambda item: item[0]["slack"])


def section(figures, spef):
    out = ["Worst paths by group", "--------------------", ""]
    text = ("These are the worst setup and hold paths of each group of start and end points on the "
            "final layout, from ``make timing-report`` in every mode at both corners, with the mode's "
            "constraints as committed and clocks propagated. ")
    if spef["slow"] == spef["fast"]:
        text += ("Both corners read the same parasitics (``%s``), so neither is at its sign-off RC "
                 "corner. " % spef["slow"])
    else:
        text += "The slow corner read ``%s`` and the fast corner ``%s``. " % (spef["slow"], spef["fast"])
    text += "A group that holds no constrained path in a mode reads \"no path\"."
    out += textwrap.wrap(text, 76, break_long_words=False, break_on_hyphens=False)

    columns = ["%s %s" % (mode, corner) for mode in MODES for corner in CORNERS]
    for check in CHECKS:
        rows = []
        for group, label in GROUPS:
            rows.append([label] + [slack(figures[mode, corner, group, check])
                                   for mode in MODES for corner in CORNERS])
        rows.append(["Solver loop"] + ["%.3f" % loop_worst(figures, mode, corner, check)[0]["slack"]
                                       for mode in MODES for corner in CORNERS])
        out += ["", ".. table:: %s slack by group (ns)" % check.capitalize(), ""]
        out += ["   " + line for line in rst_table(["Group"] + columns, rows)]

    for mode in MODES:
        rows = []
        for group, label in GROUPS:
            for corner in CORNERS:
                for check in CHECKS:
                    path = figures[mode, corner, group, check]
                    if path:
                        rows.append((label, corner, check, slack(path),
                                     "``%s``" % path["start"], "``%s``" % path["end"]))
                    else:
                        rows.append((label, corner, check, "no path", "no constrained path", ""))
        out += ["", ".. table:: Worst paths by group, %s mode" % mode, ""]
        out += ["   " + line for line in rst_table(
            ("Group", "Corner", "Check", "Slack (ns)", "Start point", "End point"), rows)]

    out += ["", "Solver loop", "~~~~~~~~~~~", ""]
    out += ["An estimate of the row time reaches the next one in five hops. Each hop",
            "is timed from the clock pins of its start registers to the D pins of its",
            "end registers, so scan connections are left out, and the loop's worst",
            "path is the worst of its hops. Registers are those of the solver",
            "(``u_row_time_solver``) where the table names no other instance."]
    rows = [(label, start, end) for _, label, start, end in HOPS]
    out += ["", ".. table:: Hops of the solver loop", ""]
    out += ["   " + line for line in rst_table(("Hop", "Start registers", "End registers"), rows)]
    for check in CHECKS:
        rows = [[label] + ["%.3f" % figures[mode, corner, hop, check]["slack"]
                           for mode in MODES for corner in CORNERS] for hop, label, *_ in HOPS]
        out += ["", ".. table:: Solver loop, %s slack by hop (ns)" % check, ""]
        out += ["   " + line for line in rst_table(["Hop"] + columns, rows)]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                path, label = loop_worst(figures, mode, corner, check)
                rows.append((mode, corner, check, slack(path), label,
                             "``%s``" % path["start"], "``%s``" % path["end"]))
    out += ["", ".. table:: Solver loop, worst paths", ""]
    out += ["   " + line for line in rst_table(
        ("Mode", "Corner", "Check", "Slack (ns)", "Hop", "Start point", "End point"), rows)]

    out += ["", "Path excerpts", "~~~~~~~~~~~~~", ""]
    out += ["A path that runs between the same pins as in the %s mode is given by its" % MODES[0],
            "slack alone."]
    for mode in MODES:
        for corner in CORNERS:
            out += ["", "Mode %s, %s corner:" % (mode, corner), "", ".. code-block:: text", ""]
            for group, label in GROUPS + tuple((hop, "Solver loop, " + label.lower()) for hop, label, *_ in HOPS):
                for check in CHECKS:
                    path = figures[mode, corner, group, check]
                    first = figures[MODES[0], corner, group, check]
                    if path is None:
                        out.append("   %s, %s: no constrained path" % (label, check))
                    elif mode != MODES[0] and first and (first["lines"][0], first["end"]) == (path["lines"][0], path["end"]):
                        out.append("   %s, %s %.4f ns, as in %s" % (label, check, path["slack"], MODES[0]))
                    else:
                        out.append("   %s, %s %.4f ns" % (label, check, path["slack"]))
                        out += ["   " + line for line in path["lines"]]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the flow's timing folder")
    parser.add_argument("--out", required=True, help="the section to write")
    args = parser.parse_args()

    try:
        figures, spef = collect(args.timing)
        lines = section(figures, spef)
    except (Missing, ValueError, KeyError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit("path_groups: FAIL %s" % error)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("wrote %s" % args.out)


if __name__ == "__main__":
    main()
