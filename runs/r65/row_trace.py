#!/usr/bin/env python3
"""Row timing of the measured frame"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beats_per_group as sweep  # noqa: E402


def trace(cases, name, rtl, log):
    command = ["make", "--no-print-directory", "-s", "-f", "Makefile", "-f", "runs/r65/sim.mk",
               "r65-run", "THREADS=1", f"R65_CASES={cases}", f"R65_CASE={name}", f"R65_LOG={log}",
               "R65_PROBE=runs/r65/row_trace_probe.sv"]
    if rtl:
        command.append(f"R65_RTL={rtl}")
    subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    events = []
    for line in open(os.path.join(ROOT, log)):
        if line.startswith("row trace: "):
            words = line.split()
            events.append((int(words[2]), words[3], words[4:]))
    if not events:
        raise SystemExit(f"{name}: the probe printed no trace, log {log}")
    return events


def rows_of(events):
    """Cycles of each row's events, in the order of the rows."""
    rows = {"issue": [], "retire": [], "first": [], "last": [], "row": [], "mapped": []}
    for cycle, kind, words in events:
        if kind == "issue":
            rows["issue"].append((cycle, int(words[1])))
        elif kind == "row":
            if words[0] == "end":
                rows["row"].append(cycle)
        elif kind in rows:
            rows[kind].append(cycle)
    counts = {kind: len(rows[kind]) for kind in ("issue", "retire", "first", "last", "row")}
    if len(set(counts.values())) != 1:
        raise SystemExit(f"trace: uneven event counts {counts}")
    return rows


def between(events, kind, first, last):
    return [cycle for cycle, name, _ in events if name == kind and first <= cycle <= last]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "r65"))
    parser.add_argument("--entries", type=int, default=12)
    parser.add_argument("--rows", type=int, default=sweep.HEIGHT)
    parser.add_argument("cases", nargs="+", help="case names under cases_eENTRIES")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    cases = os.path.relpath(os.path.join(out, f"cases_e{arguments.entries}"), ROOT)
    rtl = sweep.rtl_copy(arguments.entries, out)
    os.makedirs(os.path.join(out, "traces"), exist_ok=True)

    # Name the columns
    print("trace: R is the retirement of row v - 2, O the cycle in which the group that row v needs opens")
    print("trace: P is that group's write, I the issue of row v and M the mapping of its second anchor")
    print("trace: E is the end of row v - 1 in the pair sequencer, F the first transfer of row v")
    print("trace: L is the last transfer of row v - 1, slack is E - M - 1, and c is W - 6 B - slack")
    for name in arguments.cases:
        log = os.path.relpath(os.path.join(out, "traces", f"e{arguments.entries}_{name}.log"), ROOT)
        print(f"trace: {name} at ENTRIES {arguments.entries}, log {log}", flush=True)
        events = trace(cases, name, rtl, log)
        width = int(re.search(r"_w(\d+)_", name).group(1))
        height = int(re.search(r"_h(\d+)_", name).group(1))
        values, problem = sweep.read_log(log, sweep.FRAMES, width, height)
        if problem:
            raise SystemExit(f"trace: {name}: {problem}, log {log}")
        print(f"trace: {name}: {values[0]:.6f} pixels a cycle, {values[1]} cycles", flush=True)
        rows = rows_of(events)
        anchors = width // 16 + 1
        total = len(rows["issue"])
        if len(rows["mapped"]) != total * anchors:
            raise SystemExit(f"trace: {len(rows['mapped'])} anchors mapped, expected {total * anchors}")
        print("trace:   v  O-R  beats  P-O  I-P  M-I  E-R  slack    c  F-L-1")
        constants = set()
        for index in range(total - arguments.rows, total):
            retire = rows["retire"][index - 2]
            issue, row = rows["issue"][index]
            opens = between(events, "open", retire, issue)
            writes = between(events, "write", retire, issue)
            if row % 2 == 0 or not opens or not writes:
                continue
            beats = len(between(events, "beat", opens[0], writes[-1]))
            mapped = rows["mapped"][index * anchors + 1]
            end = rows["row"][index - 1]
            slack = end - mapped - 1
            gap = rows["first"][index] - rows["last"][index - 1] - 1
            constant = width - 6 * beats - slack
            if gap == 0:
                constants.add(constant)
            print(f"trace: {row:3d} {opens[0] - retire:4d} {beats:6d} {writes[-1] - opens[0]:4d} "
                  f"{issue - writes[-1]:4d} {mapped - issue:4d} {end - retire:4d} {slack:6d} {constant:4d} "
                  f"{gap:6d}", flush=True)
        print(f"trace: {name}: c over the rows without a gap: {sorted(constants)}", flush=True)


if __name__ == "__main__":
    main()
