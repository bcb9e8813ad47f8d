#!/usr/bin/env python3
"""Hand over one timing model for each set of modes with the same arcs"""

import argparse
import glob
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

MODES = ("func", "func_120", "mbist", "shift")
CORNERS = ("slow", "fast")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def arcs(model):
    """Map each arc of a model to its tables' axes and values."""
    found = {}
    for pin in model.pins:
        for kind, related, early, timing in model.arcs(pin):
            key = (pin, related, kind, early)
            if key in found:
                sys.exit(f"model_modes: {model.path} has arc {key} twice")
            tables = {}
            for name in TABLES:
                table = model.table(timing, name)
                if table is not None:
                    tables[name] = (table.axes, table.values)
            found[key] = tables
    return found


def difference(first, second):
    """Largest difference between the values of two arcs' tables, or None where their shapes differ."""
    if set(first) != set(second):
        return None
    largest = 0.0
    for name in first:
        axes_a, values_a = first[name]
        axes_b, values_b = second[name]
        if axes_a != axes_b or len(values_a) != len(values_b):
            return None
        for row_a, row_b in zip(values_a, values_b):
            if len(row_a) != len(row_b):
                return None
            largest = max([largest] + [abs(a - b) for a, b in zip(row_a, row_b)])
    return largest


def compare(first, second, tolerance):
    """Say whether two models have the same arcs, and why not."""
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    largest = 0.0
    unlike = []
    for key in sorted(set(first) & set(second)):
        value = difference(first[key], second[key])
        if value is None or value > tolerance:
            unlike.append(key)
        if value is not None:
            largest = max(largest, value)
    return only_first, only_second, unlike, largest


def pins(keys):
    """Name the pins of some arcs, with bus bits counted."""
    names = {}
    for pin, related, kind, _ in keys:
        base = pin.split("[")[0]
        names.setdefault(f"{base} ({kind} from {related})", set()).add(pin)
    return ", ".join(f"{name} x{len(bits)}" if len(bits) > 1 else name for name, bits in sorted(names.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the models, named TOP_MODE_CORNER.lib")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--top", default="rsc_top")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="largest difference in ps between tables that still count as the same")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps / 1000.0

    # Read every model
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.models, f"{arguments.top}_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                sys.exit(f"model_modes: {path} is missing")
            models[mode, corner] = arcs(liberty.Model(path))
            print(f"model_modes: {mode} {corner}: {len(models[mode, corner])} arcs")

    # Group the modes whose arcs are the same at every corner
    groups = []
    lines = []
    for mode in MODES:
        for group in groups:
            same = True
            for corner in CORNERS:
                only_first, only_second, unlike, largest = compare(models[group[0], corner], models[mode, corner],
                                                                   tolerance)
                if only_first or only_second or unlike:
                    same = False
            if same:
                group.append(mode)
                break
        else:
            groups.append([mode])
    for index, first in enumerate(MODES):
        for second in MODES[index + 1:]:
            for corner in CORNERS:
                only_first, only_second, unlike, largest = compare(models[first, corner], models[second, corner],
                                                                   tolerance)
                verdict = "same arcs" if not (only_first or only_second or unlike) else "different arcs"
                line = f"{first} and {second} at {corner}: {verdict}"
                if only_first:
                    line += f"; only {first}: {pins(only_first)}"
                if only_second:
                    line += f"; only {second}: {pins(only_second)}"
                if unlike:
                    line += f"; {len(unlike)} shared arcs differ by over {arguments.tolerance_ps:g} ps"
                line += f"; shared arcs differ by {largest * 1000:.1f} ps at most"
                lines.append(line)
                print(f"model_modes: {line}")

    # Hand over one model for each group
    written = []
    for group in groups:
        for corner in CORNERS:
            source = os.path.join(arguments.models, f"{arguments.top}_{group[0]}_{corner}.lib")
            target = os.path.join(arguments.out, f"{arguments.top}_{'_'.join(group)}_{corner}.lib")
            shutil.copyfile(source, target)
            written.append(target)
            print(f"model_modes: {target} serves {', '.join(group)} at the {corner} corner")
    for path in glob.glob(os.path.join(arguments.out, f"{arguments.top}_*.lib")):
        if path not in written:
            os.remove(path)
            print(f"model_modes: removed {path}, which no mode uses now")

    # Write the list of hand-off models
    listing = os.path.join(arguments.out, f"{arguments.top}_models.txt")
    with open(listing, "w") as handle:
        handle.write(f"# Written by scripts/model_modes.py, tolerance {arguments.tolerance_ps:g} ps\n")
        for group in groups:
            for corner in CORNERS:
                handle.write(f"{arguments.top}_{'_'.join(group)}_{corner}.lib {corner} {' '.join(group)}\n")
        for line in lines:
            handle.write(f"# {line}\n")
    print(f"model_modes: {len(groups)} models a corner for {len(MODES)} modes, listed in {listing}")


if __name__ == "__main__":
    main()
