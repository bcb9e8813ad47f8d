#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation"""

import argparse
import sys

CHAINS = 10
CLOCKS = {**{index: "core_clk" for index in range(9)}, 9: "gyro_clk"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the scan stitch")
    parser.add_argument("output", help="hex file of lengths, one a chain")
    arguments = parser.parse_args()

    # Read the stitch report: index clock length first last
    lengths = {}
    with open(arguments.report) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, clock, length = line.split()[:3]
            index, length = int(index), int(length)
            if index in lengths:
                sys.exit(f"scan lengths: chain {index} listed twice")
            if CLOCKS.get(index) != clock:
                sys.exit(f"scan lengths: chain {index} is on {clock}, "
                         f"not {CLOCKS.get(index)}")
            lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan lengths: chains {sorted(lengths)} in "
                 f"{arguments.report}, not 0 to {CHAINS - 1}")

    with open(arguments.output, "w") as handle:
        handle.write("// Written by scripts/scan_lengths.py\n")
        for index in range(CHAINS):
            handle.write(f"{lengths[index]:08x}\n")
    for index in range(CHAINS):
        print(f"chain {index} on {CLOCKS[index]}: {lengths[index]} flip-flops")


if __name__ == "__main__":
    main()
