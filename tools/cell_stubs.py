#!/usr/bin/env python3
"""Port-only modules of kit cells, for the RTL lint."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    text = ""
    for path in args.models:
        with open(path) as model:
            text += model.read() + "\n"

    stubs = []
    for cell in args.cell:
        match = re.search(r"^\s*module\s+" + re.escape(cell) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            sys.exit(f"cell_stubs: no model of {cell}")
        body = match.group(1)
        header = body[:body.index(";") + 1]

        # Keep the header and the port declarations
        ports = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
        stubs.append(f"module {cell}{header}\n" + "".join(f"  {port}\n" for port in ports) + "endmodule\n")
        print(f"cell_stubs: {cell} with {len(ports)} port declarations")

    with open(args.output, "w") as output:
        output.write("// Port-only kit cells, written by tools/cell_stubs.py\n\n" + "\n".join(stubs))


if __name__ == "__main__":
    main()
