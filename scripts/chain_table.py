#!/usr/bin/env python3
"""Table of the scan chains for the integration notes"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_table import build_commit  # noqa: E402
from scan_lengths import CHAINS, read_chains  # noqa: E402

HEADER = ("Chain", "Input", "Output", "Clock", "Flip-flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the scan stitch")
    arguments = parser.parse_args()

    rows = {index: (str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", f"``{clock}``", f"{length:,}")
            for index, (clock, length) in read_chains(arguments.report, "chain_table").items()}

    # Print the table in reStructuredText
    lines = [HEADER] + [rows[index] for index in range(CHAINS)]
    widths = [max(len(line[column]) for line in lines) for column in range(len(HEADER))]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(f".. Written by scripts/chain_table.py from the build of commit {build_commit()}")
    print(rule)
    print("   " + "  ".join(cell.ljust(width) for cell, width in zip(HEADER, widths)).rstrip())
    print(rule)
    for line in lines[1:]:
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
