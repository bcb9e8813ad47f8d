#!/usr/bin/env python3
"""Output pin capacitance limits of a Liberty file, as a Tcl array

usage: load_limits.py LIBERTY OUTPUT

The ECO stage reads the array to judge each driver against its own limit.
The script exits 1 if the file holds no output pin with a limit.
"""

import sys

import liberty


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    library = liberty.parse(sys.argv[1])
    limits = []
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            if pin.attributes.get("direction") == "output" and "max_capacitance" in pin.attributes:
                limits.append(f"    {cell.name()}/{pin.name()} {float(pin.attributes['max_capacitance']):g}")
    if not limits:
        print(f"load_limits: no output pin with max_capacitance in {sys.argv[1]}")
        sys.exit(1)
    with open(sys.argv[2], "w") as output:
        output.write(f"# Output pin capacitance limits, written by scripts/load_limits.py from {library.name()}\n")
        output.write("array set load_limit {\n" + "\n".join(limits) + "\n}\n")
    print(f"load_limits: {len(limits)} output pins")


if __name__ == "__main__":
    main()
