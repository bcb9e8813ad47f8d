#!/usr/bin/env python3
# Slack of an ECO's paths

import argparse
import os
import re
import sys

from path_groups import NO_PATH, check_lines
from timing_excerpt import CORNERS, Missing, parse_paths, read_text, rst_table

CHECKS = ("setup", "hold")


def progress(message):
    print("eco_slack: " + message, file=sys.stderr)


# Sections of a report, keyed by group and check
def sections(path):
    parts = re.split(r"^==== group (\S+) (\S+)\n", read_text(path), flags=re.M)
    if parts[0].strip():
        raise Missing("%s: text before the first group" % path)
    return {(parts[index], parts[index + 1]): parts[index + 2] for index in range(1, len(parts), 3)}


# Worst path of one section, which must hold one
def worst(found, group, check, path):
    text = found.get((group, check))
    if text is None:
        raise Missing("%s: no group %s %s" % (path, group, check))
    name = "%s, group %s %s" % (path, group, check)
    if text.strip() == NO_PATH:
        raise Missing("%s: no path" % name)
    check_lines(text, name)
    return min(parse_paths(text, name), key=lambda item: item["slack"])


def main():
    parser = argparse.ArgumentParser(description="Check the paths through an ECO's touched nets in every mode")
    parser.add_argument("timing", help="folder of the timing reports, one folder a mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    misses = []
    try:
        for mode in args.modes:
            for corner in CORNERS:
                folder = os.path.join(args.timing, mode, corner)
                through = os.path.join(folder, "through.rpt")
                groups = os.path.join(folder, "groups.rpt")
                progress("reading %s" % through)
                eco = sections(through)
                whole = sections(groups)
                for check in CHECKS:
                    path = worst(eco, "through", check, through)
                    design = worst(whole, "all", check, groups)
                    rows.append((mode, corner, check, "%.3f" % path["slack"], "``%s``" % path["start"],
                                 "``%s``" % path["end"], "%.3f" % design["slack"]))
                    if path["slack"] < 0:
                        misses.append("%s %s %s %.3f ns, %s to %s"
                                      % (mode, corner, check, path["slack"], path["start"], path["end"]))
    except Missing as error:
        print("eco_slack: %s" % error)
        sys.exit(1)

    print(".. table:: Worst paths through the touched nets, and of the whole design\n")
    header = ("Mode", "Corner", "Check", "ECO slack (ns)", "Start point", "End point", "Design slack (ns)")
    print("\n".join("   " + line for line in rst_table(header, rows)) + "\n")
    for miss in misses:
        print("eco_slack: a path through the touched nets misses: %s" % miss)
    if misses:
        sys.exit(1)
    print("eco_slack: every path through the touched nets meets setup and hold in %s" % ", ".join(args.modes))


if __name__ == "__main__":
    main()
