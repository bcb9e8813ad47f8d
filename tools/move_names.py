#!/usr/bin/env python3
"""Reference copy with names moved into another level of hierarchy."""

import argparse
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--move", action="append", required=True, metavar="OLD=NEW",
                        help="prefix of a name and the prefix that takes its place")
    parser.add_argument("--names-from", required=True,
                        help="reference of the other design, whose names are the targets")
    parser.add_argument("reference")
    parser.add_argument("output")
    args = parser.parse_args()

    moves = []
    for move in args.move:
        old, separator, new = move.partition("=")
        if not separator or not old or not new:
            sys.exit(f"move_names: expected OLD=NEW, got {move}")
        moves.append((old, new))

    with open(args.reference) as source:
        text = source.read()
    with open(args.names_from) as source:
        targets = set(ESCAPED.findall(source.read()))
    own = set(ESCAPED.findall(text))

    # Move a name only where the other design has the moved name and this
    # one does not, so that names common to both stay as they are.
    renamed = {}
    for name in own:
        for old, new in moves:
            if name.startswith(old):
                moved = new + name[len(old):]
                if moved in targets and moved not in own:
                    renamed[name] = moved
                break

    if not renamed:
        sys.exit(f"move_names: no name of {args.reference} moves")

    text = ESCAPED.sub(lambda match: "\\" + renamed.get(match.group(1), match.group(1)), text)

    for old, new in moves:
        count = sum(1 for name in renamed if name.startswith(old))
        print(f"move_names: {count} names from {old} to {new}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
