#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation"""

import argparse
import sys

CHAINS = 10
CLOCKS = {**{index: "core_clk" for index in range(9)}, 9: "gyro_clk"}


def read_chains(path, program):
    """Read the stitch report (index clock length first last) as {index: (clock, length)}."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 3:
                sys.exit(f"{program}: cannot read {line.strip()!r}")
            index, clock, length = int(words[0]), words[1], int(words[2])
            if index in chains:
                sys.exit(f"{program}: chain {index} listed twice")
            if CLOCKS.get(index) != clock:
                sys.exit(f"{program}: chain {index} is on {clock}, "
                         f"not {CLOCKS.get(index)}")
            chains[index] = (clock, length)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{program}: chains {sorted(chains)} in {path}, "
                 f"not 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the scan stitch")
    parser.add_argument("output", help="hex file of lengths, one a chain")
    arguments = parser.parse_args()

    lengths = {index: length for index, (_, length)
               in read_chains(arguments.report, "scan lengths").items()}

    with open(arguments.output, "w") as handle:
        handle.write("// Written by scripts/scan_lengths.py\n")
        for index in range(CHAINS):
            handle.write(f"{lengths[index]:08x}\n")
    for index in range(CHAINS):
        print(f"chain {index} on {CLOCKS[index]}: {lengths[index]} flip-flops")


if __name__ == "__main__":
    main()
