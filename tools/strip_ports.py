#!/usr/bin/env python3
"""Netlist copy without some output ports, for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Turn each port's declaration into a wire
    for port in args.port:
        pattern = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = pattern.subn(lambda match: "wire" + match.group(1) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port} in {args.netlist}")

        # Drop it from the module's port list
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not in the port list of {args.netlist}")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        print(f"strip_ports: removed output {port}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
