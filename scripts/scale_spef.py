#!/usr/bin/env python3
"""Parasitics of one RC corner, scaled from the nominal extraction"""

import argparse
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def capacitance_unit(line, path):
    """Read *C_UNIT VALUE UNIT as pF."""
    words = line.split()
    if len(words) != 3 or words[2].upper() not in UNITS:
        sys.exit(f"scale_spef: {path}: cannot read {line.strip()!r}")
    return float(words[1]) * UNITS[words[2].upper()]


def scale(source, target, factor):
    """Copy a SPEF with every net's capacitances and totals multiplied by factor."""
    nets = 0
    values = 0
    section = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*D_NET"):
                words = line.split()
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                values += 1
            writing.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: {source} holds no net")
    print(f"scale_spef: wrote {target}: {nets} nets, {values} capacitances times {factor:g}")


def totals(path):
    """Sum the nets' total capacitance and their capacitances, in pF."""
    unit = None
    net_total = 0.0
    cap_total = 0.0
    nets = 0
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                unit = capacitance_unit(line, path)
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"scale_spef: {path}:{number}: cannot read {line.strip()!r}")
                net_total += float(words[2])
                nets += 1
                section = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                cap_total += float(line.split()[-1])
    if unit is None or nets == 0:
        sys.exit(f"scale_spef: {path} has no C_UNIT or no net")
    return nets, net_total * unit, cap_total * unit


def check(nominal, scaled, factor, tolerance):
    """Fail unless the scaled file's capacitance is the nominal one's times factor."""
    faults = []
    nominal_figures = totals(nominal)
    scaled_figures = totals(scaled)
    print(f"scale_spef: {nominal}: {nominal_figures[0]} nets, total {nominal_figures[1]:.4f} pF "
          f"(capacitances {nominal_figures[2]:.4f} pF)")
    print(f"scale_spef: {scaled}: {scaled_figures[0]} nets, total {scaled_figures[1]:.4f} pF "
          f"(capacitances {scaled_figures[2]:.4f} pF)")
    if nominal_figures[0] != scaled_figures[0]:
        faults.append(f"{scaled_figures[0]} nets against {nominal_figures[0]}")
    for index, name in ((1, "net totals"), (2, "capacitances")):
        ratio = scaled_figures[index] / nominal_figures[index]
        print(f"scale_spef: {name}: ratio {ratio:.5f}, expected {factor:g}")
        if abs(ratio - factor) > tolerance:
            faults.append(f"{name} scale by {ratio:.5f}, not {factor:g}")
    for fault in faults:
        print(f"scale_spef: FAIL {scaled}: {fault}")
    if faults:
        sys.exit(1)
    print(f"scale_spef: PASS {scaled}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", help="SPEF of the nominal extraction")
    parser.add_argument("scaled", help="SPEF of the corner, written unless --check is given")
    parser.add_argument("--factor", type=float, required=True, help="capacitance scale of the corner")
    parser.add_argument("--check", action="store_true", help="compare two written files only")
    parser.add_argument("--tolerance", type=float, default=1e-4, help="allowed error of the ratio")
    arguments = parser.parse_args()
    if not arguments.check:
        scale(arguments.nominal, arguments.scaled, arguments.factor)
    check(arguments.nominal, arguments.scaled, arguments.factor, arguments.tolerance)


if __name__ == "__main__":
    main()
