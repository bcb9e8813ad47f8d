#!/usr/bin/env python3
"""Results of a unit's clock gate proof, from the checker's two reports."""

import argparse
import json
import re
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    proof = json.loads((arguments.folder / "proof.json").read_text())
    names = json.loads((arguments.folder / "names.json").read_text())
    netlist = (arguments.folder / "in/net/net.v").read_text()
    gates = len(re.findall(rf"^\s*{GATE_CELL}\s", netlist, re.M))
    faults = []

    # Check that both jobs passed
    for job, report in (("proof", proof), ("names", names)):
        if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
            faults.append(f"{job} ended {report['verdict']} (exit {report['exit_code']})")

    # Check that every register pairs, and only the gates stand alone
    for job, report in (("proof", proof), ("names", names)):
        golden_alone, candidate_alone = report["registers"]["unpaired"]
        if golden_alone != 0 or candidate_alone != gates:
            faults.append(f"{job}: {golden_alone} reference and {candidate_alone} netlist registers unpaired, "
                          f"{gates} clock gates")
        if report["registers"]["paired"] != proof["registers"]["paired"]:
            faults.append(f"{job}: {report['registers']['paired']} registers paired, "
                          f"the proof {proof['registers']['paired']}")

    # Check that the name job paired every register with its namesake
    if names["registers"]["renamed_count"] != 0:
        faults.append(f"names: {names['registers']['renamed_count']} registers paired under another name, "
                      f"such as {names['registers']['renamed'][:3]}")

    comparison = proof["comparison"]
    print(f"gate-equiv: {arguments.unit}: {proof['verdict']}, {comparison['compare_points_compared']} compare points, "
          f"{proof['registers']['paired']} registers paired by name, {gates} clock gates, "
          f"{proof['resources']['wall_s']:.1f} s and {names['resources']['wall_s']:.1f} s")
    for fault in faults:
        print(f"gate-equiv: {arguments.unit}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
