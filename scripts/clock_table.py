#!/usr/bin/env python3
"""Table of each clock's insertion delay for the integration notes"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_models  # noqa: E402
import liberty  # noqa: E402

CLOCKS = ("core_clk", "gyro_clk")
CORNERS = ("slow", "fast")
HEADER = ("Clock", "Corner", "Flip-flops, least", "Flip-flops, mean", "Flip-flops, largest",
          "SRAM clock pins", "Model, min and max")


def build_commit():
    """Name the commit that the build came from, and whether the tree was changed."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        sys.exit("clock_table: cannot read the commit")
    return commit + (" with local changes" if changed else "")


def model_latency(path, clock, slew):
    """Look the model's clock tree paths up at the given transition."""
    model = liberty.Model(path)
    figures = {}
    for kind, _, _, timing in model.arcs(clock):
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            figures[kind] = model.table(timing, "cell_rise").lookup(input_net_transition=slew)
    if len(figures) != 2:
        sys.exit(f"clock_table: {path} has no clock tree paths on {clock}")
    return figures["min_clock_tree_path"], figures["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the models, named TOP_MODE_CORNER.lib")
    parser.add_argument("--timing", required=True, help="folder of the timing figures, named MODE_CORNER.sta")
    parser.add_argument("--top", default="rsc_top")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    rows = []
    slews = set()
    for clock in CLOCKS:
        for corner in CORNERS:
            header, figures = check_models.read_timing(os.path.join(arguments.timing, f"{arguments.mode}_{corner}.sta"))
            slew = float(header["slew"])
            slews.add(slew)

            def figure(kind):
                key = (kind, "-", clock, "rise")
                if key not in figures:
                    sys.exit(f"clock_table: no {kind} of {clock} at the {corner} corner")
                return figures[key]

            macros = (figures.get(("macro_least", "-", clock, "rise")), figures.get(("macro_largest", "-", clock, "rise")))
            model = model_latency(os.path.join(arguments.models, f"{arguments.top}_{arguments.mode}_{corner}.lib"),
                                  clock, slew)
            rows.append((clock, corner, f"{figure('flop_least'):.3f}", f"{figure('flop_mean'):.3f}",
                         f"{figure('flop_largest'):.3f}",
                         f"{macros[0]:.3f} to {macros[1]:.3f}" if None not in macros else "none",
                         f"{model[0]:.3f} and {model[1]:.3f}"))

    # Print the table in reStructuredText
    widths = [max(len(row[index]) for row in rows + [HEADER]) for index in range(len(HEADER))]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(f".. Written by scripts/clock_table.py from the build of commit {build_commit()}, "
          f"{arguments.mode} mode, clock transition {', '.join(f'{slew:g}' for slew in sorted(slews))} ns")
    print(rule)
    print("   " + "  ".join(cell.ljust(width) for cell, width in zip(HEADER, widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
