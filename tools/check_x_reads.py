#!/usr/bin/env python3
"""Reads past an array's end in the reference, against the proved list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("findings")
    parser.add_argument("proved")
    args = parser.parse_args()

    # Read the arrays whose bounds are proved
    proved = set()
    with open(args.proved) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"x-reads: cannot parse '{line}' in {args.proved}")
            proved.add(tuple(fields))

    # Gather the reads that gatesyn ref reports (SV-276)
    # Undriven nets, z and case pragmas also leave x that no proof here
    # covers, so any finding of those kinds fails.
    read_pattern = re.compile(r"warning (\S+):(\d+): this read of (\S+) can pass the end of ")
    unproved_kinds = {"z", "undriven", "full_case", "parallel_case"}
    reads = []
    others = 0
    with open(args.findings) as findings:
        for line in findings:
            kind = line.split(" ", 1)[0]
            if kind in unproved_kinds:
                print(f"x-reads: no proof covers '{line.strip()}'")
                others += 1
            if "pass the end" not in line:
                continue
            match = read_pattern.match(line)
            if not match:
                sys.exit(f"x-reads: cannot parse '{line.strip()}' in {args.findings}")
            reads.append(match.groups())

    # Fail on a read that no proof covers
    missing = 0
    for path, line, array in reads:
        if (path, array) in proved:
            print(f"x-reads: {path}:{line} {array} is bounded by proof")
        else:
            print(f"x-reads: {path}:{line} {array} can pass its end and no proof bounds it")
            missing += 1
    for path, array in sorted(proved - {(path, array) for path, _, array in reads}):
        print(f"x-reads: {path} {array} is listed but no longer read past its end")

    if missing:
        sys.exit(f"x-reads: {missing} of {len(reads)} reads past the end are unproved")
    if others:
        sys.exit(f"x-reads: {others} findings of undriven nets, z or case pragmas")
    print(f"x-reads: all {len(reads)} reads past the end are bounded")


if __name__ == "__main__":
    main()
