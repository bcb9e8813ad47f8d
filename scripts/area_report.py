"""Standard-cell area of a layout by unit, by kind and by the stage that
added it.

Reads the cell lists that flow/cell_list.tcl wrote for each stage database
(one 'instance master' line per cell) and the cell LEF for the sizes. Fill
and decap cells and the macros are left out, as in the floorplan check's
utilization. A cell belongs to the stage at which its name first appears;
a cell that a later stage resized counts its new area there. Prints
reStructuredText tables, and a TSV if asked.
"""

import argparse
import collections
import csv
import os
import re
import sys

KINDS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("hold cells", lambda name, master: name.startswith("hold")),
    ("flip-flops", lambda name, master: re.match(r"sg13g2_(sdf|df|dll|dlh)", master)),
    ("clock gates", lambda name, master: re.match(r"sg13g2_s?lgcp_", master)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|capture_clock_|sram_read_clock_|clock_root|clock_hub_|clock_tap_)", name)),
    ("tie cells", lambda name, master: re.match(r"sg13g2_tie(hi|lo)$", master)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("antenna cells", lambda name, master: name.startswith("ANTENNA")),
    ("scan gates", lambda name, master: name.startswith("scan_out_gate")),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|fanout|load_slew|max_cap|split|remap|wire|gate_clone)\d", name)),
    ("logic", lambda name, master: True),
]


def read_sizes(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit(f"area_report: no cell sizes in {lef_path}")
    return sizes


def read_cells(path, sizes):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"area_report: {path}:{number}: expected 'instance master'")
            name, master = fields
            if re.match(r"sg13g2_(fill|decap)_", master):
                continue
            if master not in sizes:
                if master.startswith("sg13g2_"):
                    sys.exit(f"area_report: {path}:{number}: no size for {master}")
                continue
            cells[name] = master
    if not cells:
        sys.exit(f"area_report: no cells in {path}")
    return cells


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "logic"


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first.startswith("u_") and ("." in name or "/" in name) else "top level"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        cells = [str(cell).rjust(width) if re.match(r"^[-+]?[\d.]+( \([-+]?\d+\))?$", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("   " + "  ".join(cells).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--tsv", help="write the unit and kind table as TSV")
    parser.add_argument("--name", default="layout", help="name of the layout in the titles")
    parser.add_argument("lists", nargs="+", help="cell lists of the stages, in flow order")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    print(f"area_report: {len(args.lists)} stages of {args.name}")
    stage_names = [re.sub(r"\.cells$", "", os.path.basename(path)) for path in args.lists]

    # Follow each cell from the stage that added it
    previous = {}
    stage_rows = []
    added = {}
    for stage, path in zip(stage_names, args.lists):
        cells = read_cells(path, sizes)
        print(f"area_report: {stage}: {len(cells)} cells")
        new = [name for name in cells if name not in previous]
        gone = [name for name in previous if name not in cells]
        resized = [name for name in cells if name in previous and previous[name] != cells[name]]
        by_kind = collections.Counter()
        for name in new:
            added[name] = stage
            by_kind[kind_of(name, cells[name])] += sizes[cells[name]]
        for name in gone:
            by_kind[kind_of(name, previous[name])] -= sizes[previous[name]]
        resize_area = sum(sizes[cells[name]] - sizes[previous[name]] for name in resized)
        total = sum(sizes[master] for master in cells.values())
        change = total - sum(sizes[master] for master in previous.values()) if previous else total
        main_kinds = ", ".join(f"{kind} {value:+.0f}" for kind, value in by_kind.most_common(3) if abs(value) >= 500)
        stage_rows.append([stage, len(cells), f"{total:.0f}", f"{change:+.0f}", len(new), len(gone),
                           f"{len(resized)} ({resize_area:+.0f})", main_kinds or "-"])
        previous = cells
    final = previous

    # Final area by unit and kind
    area = collections.defaultdict(float)
    count = collections.Counter()
    for name, master in final.items():
        key = (unit_of(name), kind_of(name, master))
        area[key] += sizes[master]
        count[key] += 1
    kinds = [kind for kind, _ in KINDS if any(key[1] == kind for key in area)]
    units = sorted({key[0] for key in area}, key=lambda unit: (unit == "top level", unit))
    total = sum(area.values())

    print()
    print(table(f"Standard-cell area of {args.name} by stage, um2",
                ["Stage", "Cells", "Area", "Change", "Added", "Removed", "Resized (area)", "Largest changes by kind"],
                stage_rows))
    unit_rows = []
    for unit in units:
        unit_area = sum(area[(unit, kind)] for kind in kinds)
        unit_count = sum(count[(unit, kind)] for kind in kinds)
        unit_rows.append([unit, unit_count, f"{unit_area:.0f}",
                          f"{area[(unit, 'flip-flops')]:.0f}",
                          f"{unit_area - area[(unit, 'flip-flops')]:.0f}"])
    unit_rows.append(["all", sum(count.values()), f"{total:.0f}",
                      f"{sum(area[(u, 'flip-flops')] for u in units):.0f}",
                      f"{total - sum(area[(u, 'flip-flops')] for u in units):.0f}"])
    print(table(f"Standard-cell area of {args.name} by unit, um2", ["Unit", "Cells", "Area", "Flip-flops", "Other"],
                unit_rows))
    kind_rows = []
    for kind in kinds:
        kind_count = sum(count[(unit, kind)] for unit in units)
        kind_area = sum(area[(unit, kind)] for unit in units)
        stages = collections.Counter(added[name] for name, master in final.items() if kind_of(name, master) == kind)
        kind_rows.append([kind, kind_count, f"{kind_area:.0f}", f"{100 * kind_area / total:.1f}",
                          ", ".join(f"{stage} {number}" for stage, number in sorted(stages.items()))])
    kind_rows.append(["all", sum(count.values()), f"{total:.0f}", "100.0", "-"])
    print(table(f"Standard-cell area of {args.name} by kind, um2", ["Kind", "Cells", "Area", "Share %", "Cells by stage added"],
                kind_rows))

    if args.tsv:
        with open(args.tsv, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["unit", "kind", "cells", "area_um2"])
            for (unit, kind), value in sorted(area.items()):
                writer.writerow([unit, kind, count[(unit, kind)], f"{value:.1f}"])
        print(f"area_report: wrote {args.tsv}")
    print(f"area_report: {len(final)} cells, {total:.0f} um2 without fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
