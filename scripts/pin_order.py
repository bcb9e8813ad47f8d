"""Order of the signal pins along each edge of a routed block, from its DEF.

Writes a Tcl file that sets pin_order(EDGE) to the pins of that edge in
ascending order along it (y on the west and east edges, x on the north and
south edges), for the floorplan to keep.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="name of the layout in the file's heading")
    args = parser.parse_args()
    width, height, pins = pin_table.read_pins(args.def_file)
    edges = {}
    for name, (x, y) in pins.items():
        edge, offset = pin_table.edge_of(x, y, width, height)
        if edge is None:
            sys.exit(f"pin_order: pin {name} lies on no edge")
        edges.setdefault(edge, []).append((offset, name))
    lines = [f"# Pin order along each edge, written by scripts/pin_order.py from {args.source}", ""]
    for edge in ("west", "east", "north", "south"):
        names = [name for _, name in sorted(edges.get(edge, []))]
        lines.append(f"set pin_order({edge}) {{")
        for name in names:
            lines.append(f"    {{{name}}}")
        lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(pins)} pins on {len(edges)} edges to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
