#!/usr/bin/env python3
"""Timing models against static timing of the routed block"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

MODES = ("func", "func_120", "mbist", "shift")
CORNERS = ("slow", "fast")

# Sample ports of each interface, and the modes in which they have arcs
# Scan inputs reach registers in every mode. BIST inputs and mbist_dout are
# gated by mbist_en and scan_out by scan_en, so those have arcs only in
# their own mode. scan_en is a constant outside shift.
SAMPLES = [
    ("pixel in", "pixel_in_tdata[0]", "input", MODES),
    ("pixel in", "pixel_in_tvalid", "input", MODES),
    ("pixel in", "pixel_in_tready", "output", MODES),
    ("pixel out", "pixel_out_tdata[7]", "output", MODES),
    ("pixel out", "pixel_out_tvalid", "output", MODES),
    ("pixel out", "pixel_out_tready", "input", MODES),
    ("gyro", "gyro_in_tdata[0]", "input", MODES),
    ("gyro", "gyro_in_tvalid", "input", MODES),
    ("gyro", "gyro_in_tready", "output", MODES),
    ("BIST", "mbist_a_addr[0]", "input", ("mbist",)),
    ("BIST", "mbist_b_ren", "input", ("mbist",)),
    ("BIST", "mbist_sel[0]", "input", ("mbist",)),
    ("BIST", "mbist_dout[0]", "output", ("mbist",)),
    ("scan", "scan_en", "input", ("shift",)),
    ("scan", "scan_in[0]", "input", MODES),
    ("scan", "scan_in[9]", "input", MODES),
    ("scan", "scan_out[0]", "output", ("shift",)),
    ("scan", "scan_out[9]", "output", ("shift",)),
    ("reset", "core_rst_n", "input", MODES),
    ("reset", "gyro_rst_n", "input", MODES),
]

# Model arcs by the kind that the timing script records
ARC_KINDS = {
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("rising_edge", False): "clock_late",
    ("rising_edge", True): "clock_early",
    ("combinational", False): "combinational",
    ("combinational", True): "combinational_early",
}
CLOCKS = ("core_clk", "gyro_clk")
TREE_KINDS = {"min_clock_tree_path": "tree_early", "max_clock_tree_path": "tree_late"}
CHECK_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}
DELAY_TABLES = {"rise": "cell_rise", "fall": "cell_fall"}
LABELS = {
    "setup": "setup", "hold": "hold", "clock_late": "clock to out, late",
    "clock_early": "clock to out, early", "combinational": "scan_en to out, late",
    "combinational_early": "scan_en to out, early", "tree_early": "clock tree, early", "tree_late": "clock tree, late",
}
ORDER = [port for _, port, _, _ in SAMPLES] + list(CLOCKS)


def ports(direction):
    return " ".join(port for _, port, kind, _ in SAMPLES if kind == direction)


def read_timing(path):
    """Read the figures of one timing session: kind port clock transition value."""
    header = {}
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                header = dict(zip(words[1::2], words[2::2]))
                continue
            if len(words) != 5:
                sys.exit(f"check_models: {path}:{number}: cannot read {line.strip()!r}")
            kind, port, clock, transition, value = words
            figures[(kind, port, clock, transition)] = float(value)
    for key in ("mode", "corner", "slew", "load"):
        if key not in header:
            sys.exit(f"check_models: {path} has no {key} in its header")

    # Take each clock's tree at its earliest and latest register, macros included
    for clock in CLOCKS:
        least = [figures.get((kind, "-", clock, "rise")) for kind in ("flop_least", "macro_least")]
        largest = [figures.get((kind, "-", clock, "rise")) for kind in ("flop_largest", "macro_largest")]
        if least[0] is None or largest[0] is None:
            sys.exit(f"check_models: {path} has no insertion delay of {clock}")
        figures[("tree_early", clock, clock, "rise")] = min(value for value in least if value is not None)
        figures[("tree_late", clock, clock, "rise")] = max(value for value in largest if value is not None)
    return header, figures


def read_model(path, slew, load):
    """Look the model's arcs of the sample ports up at the session's slew and load."""
    model = liberty.Model(path)
    figures = {}
    for _, port, direction, _ in SAMPLES:
        if port not in model.pins:
            sys.exit(f"check_models: {path} has no pin {port}")
        total_load = load + model.capacitance(port)
        for timing_type, related, early, timing in model.arcs(port):
            kind = ARC_KINDS.get((timing_type, early))
            if kind is None:
                continue
            tables = CHECK_TABLES if kind in ("setup", "hold") else DELAY_TABLES
            for transition, table_name in tables.items():
                table = model.table(timing, table_name)
                if table is None:
                    continue
                value = table.lookup(related_pin_transition=slew, constrained_pin_transition=slew,
                                     input_net_transition=slew, total_output_net_capacitance=total_load)
                figures[(kind, port, related, transition)] = value

    # Look the clock tree paths up for the rising edge, which every register takes
    for clock in CLOCKS:
        if clock not in model.pins:
            sys.exit(f"check_models: {path} has no pin {clock}")
        for timing_type, _, _, timing in model.arcs(clock):
            kind = TREE_KINDS.get(timing_type)
            table = model.table(timing, "cell_rise") if kind else None
            if table is not None:
                figures[(kind, clock, clock, "rise")] = table.lookup(input_net_transition=slew)
    return figures


def compare(mode, corner, model_figures, timing_figures, tolerance):
    """Pair the figures of one mode and corner; return rows and faults."""
    rows = []
    faults = []
    for interface, port, _, modes in SAMPLES + [("clock", clock, "input", MODES) for clock in CLOCKS]:
        keys = sorted(key for key in set(model_figures) | set(timing_figures) if key[1] == port)
        if mode in modes and not keys:
            faults.append(f"{mode} {corner}: no figure for {port}")
        if mode not in modes and keys:
            faults.append(f"{mode} {corner}: {port} has arcs where none are expected")
        for key in keys:
            kind, _, clock, transition = key
            model_value = model_figures.get(key)
            timing_value = timing_figures.get(key)
            if model_value is None or timing_value is None:
                side = "model" if model_value is None else "timing"
                faults.append(f"{mode} {corner}: {kind} {port} {clock} {transition} missing from the {side}")
                continue
            difference = model_value - timing_value
            if abs(difference) > tolerance:
                faults.append(f"{mode} {corner}: {kind} {port} {clock} {transition}: model {model_value:.3f}, "
                              f"timing {timing_value:.3f}, {difference * 1000:+.1f} ps")
            rows.append((interface, port, kind, clock, transition, mode, corner, model_value, timing_value))
    return rows, faults


def summary(rows):
    """One line a port, arc and clock: the worse transition, in the port's own mode."""
    own_mode = {"BIST": "mbist", "scan": "shift"}
    table = {}
    worst = {}
    for interface, port, kind, clock, transition, mode, corner, model_value, timing_value in rows:
        key = (interface, port, kind, clock)
        difference = abs(model_value - timing_value)
        worst[key] = max(worst.get(key, 0.0), difference)
        if mode != own_mode.get(interface, "func"):
            continue
        entry = table.setdefault(key, {})
        previous = entry.get(corner)
        # Early delays bind at their least, every other figure at its largest
        if previous is None:
            worse = True
        elif kind in ("clock_early", "combinational_early", "tree_early"):
            worse = timing_value < previous[1]
        else:
            worse = timing_value > previous[1]
        if worse:
            entry[corner] = (model_value, timing_value)
    lines = []
    header = ("Interface", "Port", "Arc", "Clock", "Mode", "Slow model", "Slow STA",
              "Fast model", "Fast STA", "Worst difference (ps)")
    lines.append(header)
    for key in sorted(table, key=lambda key: ORDER.index(key[1])):
        interface, port, kind, clock = key
        cells = [interface, port, LABELS[kind], clock, own_mode.get(interface, "func")]
        for corner in CORNERS:
            figures = table[key].get(corner)
            cells += [f"{figures[0]:.3f}", f"{figures[1]:.3f}"] if figures else ["none", "none"]
        cells.append(f"{worst[key] * 1000:.1f}")
        lines.append(tuple(cells))
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines[1:]]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", choices=("input", "output"),
                        help="print the sample ports of one direction and stop")
    parser.add_argument("--models", help="folder of the models, named TOP_MODE_CORNER.lib")
    parser.add_argument("--timing", help="folder of the timing figures, named MODE_CORNER.sta")
    parser.add_argument("--top", default="rsc_top")
    parser.add_argument("--tolerance-ps", type=float, default=20.0, help="allowed difference in ps")
    parser.add_argument("--report", help="file for the summary table")
    arguments = parser.parse_args()
    if arguments.ports:
        print(ports(arguments.ports))
        return
    if not arguments.models or not arguments.timing:
        parser.error("--models and --timing are needed")

    # Compare each mode at each corner
    rows = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            model_path = os.path.join(arguments.models, f"{arguments.top}_{mode}_{corner}.lib")
            timing_path = os.path.join(arguments.timing, f"{mode}_{corner}.sta")
            for path in (model_path, timing_path):
                if not os.path.isfile(path):
                    sys.exit(f"check_models: {path} is missing")
            header, timing_figures = read_timing(timing_path)
            if (header["mode"], header["corner"]) != (mode, corner):
                sys.exit(f"check_models: {timing_path} holds {header['mode']} {header['corner']}")
            model_figures = read_model(model_path, float(header["slew"]), float(header["load"]))
            found, wrong = compare(mode, corner, model_figures, timing_figures, arguments.tolerance_ps / 1000.0)
            rows += found
            faults += wrong
            largest = max((abs(row[7] - row[8]) for row in found), default=0.0)
            print(f"check_models: {mode} {corner}: {len(found)} figures compared, worst difference "
                  f"{largest * 1000:.1f} ps, {len(wrong)} faults")

    # Report the table and the faults
    table = summary(rows)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(table + "\n")
    worst = max(abs(row[7] - row[8]) for row in rows) if rows else 0.0
    print(f"check_models: {len(rows)} figures, worst difference {worst * 1000:.1f} ps, "
          f"tolerance {arguments.tolerance_ps:g} ps")
    for fault in faults:
        print(f"check_models: FAIL {fault}")
    if faults or not rows:
        sys.exit(1)
    print("check_models: PASS")


if __name__ == "__main__":
    main()
