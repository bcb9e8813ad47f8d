"""Pin positions of a routed block by interface, from its DEF.

Prints a reStructuredText table with each interface's edge, pin count and
span along the edge, and the die's size. Fails on a pin that no interface
claims, or on an interface without pins.
"""

import argparse
import re
import sys

INTERFACES = [
    ("pixel in", r"pixel_in_"),
    ("pixel out", r"pixel_out_"),
    ("clock and reset", r"core_clk$|core_rst_n$"),
    ("gyro", r"gyro_"),
    ("scan", r"scan_"),
    ("memory test", r"mbist_"),
]
SUPPLIES = {"VDD", "VSS"}


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.find("\nPINS ")
    end = text.find("END PINS", start)
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"pin_table: {path} has no units, die area or pin section")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if name in SUPPLIES:
            continue
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not place:
            sys.exit(f"pin_table: pin {name} is not placed")
        pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    if not pins:
        sys.exit(f"pin_table: no signal pins in {path}")
    return width, height, pins


def edge_of(x, y, width, height, reach=2.0):
    """The edge of a pin's centre, within reach um of it, and its place along it."""
    if x <= reach:
        return "west", y
    if x >= width - reach:
        return "east", y
    if y <= reach:
        return "south", x
    if y >= height - reach:
        return "north", x
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    width, height, pins = read_pins(args.def_file)
    rows = []
    claimed = set()
    for interface, pattern in INTERFACES:
        names = [name for name in pins if re.match(pattern, name)]
        if not names:
            sys.exit(f"pin_table: no pins of {interface}")
        claimed.update(names)
        edges = {edge_of(*pins[name], width, height)[0] for name in names}
        if None in edges or len(edges) != 1:
            sys.exit(f"pin_table: {interface} pins lie on {sorted(str(e) for e in edges)}")
        offsets = [edge_of(*pins[name], width, height)[1] for name in names]
        axis = "y" if edges & {"west", "east"} else "x"
        rows.append((interface, edges.pop(), str(len(names)), f"{axis} {min(offsets):.2f} to {max(offsets):.2f}"))
    stray = sorted(set(pins) - claimed)
    if stray:
        sys.exit(f"pin_table: pins of no interface: {' '.join(stray[:5])}")
    header = ("Interface", "Edge", "Pins", "Span (um)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(f".. Written by scripts/pin_table.py from the final DEF; die {width:.2f} x {height:.2f} um")
    print()
    print(".. table:: Pin positions")
    print()
    print("   " + rule)
    print("   " + "  ".join(cell.ljust(w) for cell, w in zip(header, widths)).rstrip())
    print("   " + rule)
    for row in rows:
        print("   " + "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    print("   " + rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
