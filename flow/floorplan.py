#!/usr/bin/env python3
# Floorplan of rsc_top

import argparse
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SETTINGS = os.path.join(HERE, "settings.tcl")
GRID = 0.005


def read_settings(path=SETTINGS):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)[ \t]*$", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def lef_size(path, kind, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(
        r"^\s*%s\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % (kind, re.escape(name)),
        text, re.S | re.M)
    if not match:
        sys.exit("floorplan: no %s %s in %s" % (kind, name, path))
    return float(match.group(1)), float(match.group(2))


def snap(value, step=GRID, mode="nearest"):
    units = value / step
    if mode == "up":
        units = math.ceil(units - 1e-6)
    elif mode == "down":
        units = math.floor(units + 1e-6)
    else:
        units = round(units)
    return round(units * step, 4)


class Floorplan:
    """Die, keep-out, macro strips, blockages and pin regions."""

    def __init__(self, settings, macro_size, site_size):
        self.s = settings
        self.macro_width, self.macro_height = macro_size
        self.site_width, self.row_height = site_size
        self.width = settings["die_width"]
        self.height = settings["die_height"]
        self.build()

    # Core and keep-out of a die of the given height
    def areas(self, height):
        s = self.s
        width = s["aspect_ratio"] * height
        mx, my = s["core_margin_x"], s["core_margin_y"]
        core = (width - 2 * mx) * (height - 2 * my)
        keepout = (s["keepout_width_share"] * width - mx) * (s["keepout_height_share"] * height - my)
        return core, keepout

    def macro_area(self):
        return 8 * self.macro_width * self.macro_height

    # Derive the die from the placed cell area
    # Utilization is (cells + macros) / (core - keep-out), with W = 1.6 H,
    # core = (W - 2 mx)(H - 2 my) and the keep-out's share of the core
    # (0.2 W - mx)(0.3 H - my). Bisection finds H where the free core equals
    # (cells + macros) / 0.52, and the core is then rounded up to whole rows
    # and sites. With 0.74 mm2 of cells and 2.113 mm2 of macros the die is
    # 3,078.72 x 1,924.02 um, which holds 51.9% by this rule and 48.9% of the
    # whole core.
    def derive(self, cell_area):
        need = (cell_area + self.macro_area()) / self.s["utilization_target"]
        low, high = 100.0, 10000.0
        while high - low > 1e-4:
            middle = (low + high) / 2
            core, keepout = self.areas(middle)
            low, high = (middle, high) if core - keepout < need else (low, middle)
        core_height = math.ceil((high - 2 * self.s["core_margin_y"]) / self.row_height) * self.row_height
        height = core_height + 2 * self.s["core_margin_y"]
        core_width = math.ceil((self.s["aspect_ratio"] * height - 2 * self.s["core_margin_x"]) / self.site_width) * self.site_width
        width = core_width + 2 * self.s["core_margin_x"]
        return round(width, 3), round(height, 3)

    def utilization(self, cell_area):
        core = box_area(self.core)
        keepout = rect_overlap(self.keepout, self.core)
        used = cell_area + self.macro_area()
        return used / (core - keepout), used / core

    def build(self):
        s = self.s
        width, height = self.width, self.height
        mx, my = s["core_margin_x"], s["core_margin_y"]
        self.die = (0.0, 0.0, width, height)
        self.core = (mx, my, round(width - mx, 4), round(height - my, 4))

        # PLL keep-out in the south-east corner, snapped outwards
        self.keepout = (snap((1 - s["keepout_width_share"]) * width, mode="down"), 0.0,
                        width, snap(s["keepout_height_share"] * height, mode="up"))

        # Columns: a pair, the feed-through gap, a pair
        spacing = s["macro_pair_spacing"]
        west, east = s["strip_west_margin"], s["strip_east_margin"]
        self.gap = width - 4 * self.macro_width - 2 * spacing - west - east
        if self.gap < 50:
            sys.exit("floorplan: feed-through gap of %.1f um is too narrow" % self.gap)
        columns = [west]
        columns.append(columns[0] + self.macro_width + spacing)
        columns.append(columns[1] + self.macro_width + self.gap)
        columns.append(columns[2] + self.macro_width + spacing)
        self.columns = [snap(x) for x in columns]

        # Strips: north pins down, south pins up above the keep-out
        self.north_y = snap(height - s["north_strip_offset"] - self.macro_height)
        self.south_y = snap(self.keepout[3] + s["south_strip_offset"])
        self.macros = {}
        for phase, x in enumerate(self.columns):
            self.macros[2 * phase] = (x, self.north_y, "R0")
            self.macros[2 * phase + 1] = (x, self.south_y, "MX")

        north_top = self.north_y + self.macro_height
        south_top = self.south_y + self.macro_height
        self.channel = (self.core[0], south_top, self.core[2], self.north_y)
        self.gap_x = (self.columns[1] + self.macro_width, self.columns[2])

        # Placement blockages: the keep-out, and the strips with their halos
        # up to the die edges, but for the gaps
        pin_halo, back_halo = s["macro_pin_halo"], s["macro_back_halo"]
        side_halo = s["macro_side_halo"]
        west_pair = (0.0, self.gap_x[0] + side_halo)
        east_pair = (self.gap_x[1] - side_halo, width)
        clearance = s["keepout_clearance"]
        keepout_guard = (self.keepout[0] - clearance, 0.0, width, self.keepout[3] + clearance)
        self.blockages = [
            ("keepout", keepout_guard),
            ("north_west", (west_pair[0], self.north_y - pin_halo, west_pair[1], height)),
            ("north_east", (east_pair[0], self.north_y - pin_halo, east_pair[1], height)),
            ("south_west", (west_pair[0], self.south_y - back_halo, west_pair[1], south_top + pin_halo)),
            ("south_east", (east_pair[0], self.south_y - back_halo, east_pair[1], south_top + pin_halo)),
        ]
        self.blockages = [(name, tuple(snap(v) for v in box)) for name, box in self.blockages]

        # Pin regions, edge and span in um
        channel_low = south_top + pin_halo
        channel_high = self.north_y - pin_halo
        gap_margin = 10.0
        test_middle = (self.gap_x[0] + self.gap_x[1]) / 2
        test_span = s["test_pin_span"]
        test_low = max(self.core[0] + 20, test_middle - test_span / 2)
        test_high = min(self.keepout[0] - 20, test_middle + test_span / 2)
        clock_low = self.keepout[3] + 5
        self.pin_regions = [
            ("pixel_in", "left", channel_low, channel_high,
             ["pixel_in_tdata[*]", "pixel_in_tvalid", "pixel_in_tready", "pixel_in_tuser[*]", "pixel_in_tlast"]),
            ("pixel_out", "right", channel_low, channel_high,
             ["pixel_out_tdata[*]", "pixel_out_tvalid", "pixel_out_tready", "pixel_out_tuser", "pixel_out_tlast"]),
            ("core_clock", "right", clock_low, clock_low + s["clock_pin_span"],
             ["core_clk", "core_rst_n"]),
            ("gyro", "top", self.gap_x[0] + gap_margin, self.gap_x[1] - gap_margin,
             ["gyro_in_tdata[*]", "gyro_in_tvalid", "gyro_in_tready", "gyro_clk", "gyro_rst_n"]),
            ("test", "bottom", test_low, test_high,
             ["scan_*", "mbist_*"]),
        ]
        self.pin_regions = [(name, edge, snap(low), snap(high), ports)
                            for name, edge, low, high, ports in self.pin_regions]

        # Straps, placed clear of the passages and the channel's edges
        self.top_strap_offset, self.top_strap_clearance = self.top_strap_place()
        self.channel_strap_offset_rows, self.channel_strap_clearance = self.channel_strap_place()

    # TopMetal1 straps run north-south, one every half pitch, and each drops
    # via stacks that block Metal2 to Metal5 under it. The offset from the
    # core's west edge is chosen on a 0.1 um grid to keep the straps farthest
    # from the edges of the slots between paired macros, of the gap and of
    # the gap's mouths, where the wires out of the passages turn.
    def top_strap_place(self):
        s = self.s
        step = s["top_strap_pitch"] / 2.0
        half = s["top_strap_width"] / 2.0
        edges = []
        for west, east in ((self.columns[0] + self.macro_width, self.columns[1]), self.gap_x,
                           (self.columns[2] + self.macro_width, self.columns[3])):
            edges += [west - self.core[0], east - self.core[0]]
        edges += [self.gap_x[0] - s["mouth_reach"] - self.core[0], self.gap_x[1] + s["mouth_reach"] - self.core[0]]
        best = None
        for tenth in range(int(round(step * 10))):
            offset = tenth / 10.0
            clearance = min(abs((edge - offset + step / 2) % step - step / 2) for edge in edges) - half
            if best is None or clearance > best[1] + 1e-9:
                best = (offset, clearance)
        return round(best[0], 1), round(best[1], 2)

    # Metal5 straps run east-west along the middle of a row, a VDD and a VSS
    # strap five rows apart in each channel_strap_pitch. The offset in rows
    # from the core's south edge is chosen to keep the channel's straps
    # farthest from its edges, where the buses to the macros' pins run.
    def channel_strap_place(self):
        s = self.s
        pitch = s["channel_strap_pitch"]
        pair = 5 * self.row_height
        low = self.channel[1] - self.core[1]
        high = self.channel[3] - self.core[1]
        best = None
        for half_rows in range(1, int(round(2 * pitch / self.row_height)), 2):
            offset = half_rows / 2.0 * self.row_height
            straps = [offset + shift + k * pitch for shift in (0.0, pair)
                      for k in range(int(high / pitch) + 2)]
            inside = [y for y in straps if low <= y <= high]
            clearance = min(min(y - low, high - y) for y in inside)
            if best is None or clearance > best[1] + 1e-9:
                best = (half_rows / 2.0, clearance)
        return best[0], round(best[1], 2)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def rect_overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def load(settings_path=SETTINGS):
    settings = read_settings(settings_path)
    macro_lef = os.environ.get("SRAM_LEF")
    cell_lef = os.environ.get("CELL_LEF")
    if not macro_lef or not cell_lef:
        sys.exit("floorplan: SRAM_LEF and CELL_LEF must name the kit's LEF files")
    macro = lef_size(macro_lef, "MACRO", settings["macro_master"])
    site = lef_size(cell_lef, "SITE", "CoreSite")
    return Floorplan(settings, macro, site)


def tcl_box(box):
    return "{%s}" % " ".join("%.3f" % v for v in box)


def write_tcl(plan, path):
    s = plan.s
    lines = ["# Floorplan geometry, written by flow/floorplan.py from flow/settings.tcl", ""]
    lines.append("# Die and core")
    lines.append("initialize_floorplan -die_area %s -core_area %s -site CoreSite"
                 % (tcl_box(plan.die), tcl_box(plan.core)))
    lines.append("set floorplan_keepout %s" % tcl_box(plan.keepout))
    lines.append("set floorplan_channel %s" % tcl_box(plan.channel))
    lines.append("")

    lines.append("# Strap offsets, clear of the passages and the channel's edges")
    lines.append("set top_strap_offset %.1f" % plan.top_strap_offset)
    lines.append("set channel_strap_offset_rows %.1f" % plan.channel_strap_offset_rows)
    lines.append("")

    lines.append("# Macro sites by bank: x y orientation")
    lines.append("array set macro_site {")
    for bank in sorted(plan.macros):
        x, y, orient = plan.macros[bank]
        lines.append("    %d {%.3f %.3f %s}" % (bank, x, y, orient))
    lines.append("}")
    lines.append("")

    lines.append("# Placement blockages")
    lines.append("array set placement_blockage {")
    for name, box in plan.blockages:
        lines.append("    %s %s" % (name, tcl_box(box)))
    lines.append("}")
    lines.append("")

    lines.append("# Pin regions: edge, begin, end and port patterns")
    lines.append("array set pin_region {")
    for name, edge, low, high, ports in plan.pin_regions:
        lines.append("    %s {%s %.3f %.3f {%s}}" % (name, edge, low, high, " ".join(ports)))
    lines.append("}")
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("floorplan: wrote %s" % path)


def report(plan, cell_area):
    width, height = plan.derive(cell_area)
    print("floorplan: derivation for %.0f um2 of placed standard cells" % cell_area)
    print("  macros            %10.0f um2 (8 x %.2f x %.2f)" % (plan.macro_area(), plan.macro_width, plan.macro_height))
    print("  target            %10.2f  (cells + macros) / (core - keep-out)" % plan.s["utilization_target"])
    print("  derived die       %10.2f x %.2f um" % (width, height))
    print("  frozen die        %10.2f x %.2f um" % (plan.width, plan.height))
    rule, whole = plan.utilization(cell_area)
    print("  utilization       %10.1f %% by the keep-out rule, %.1f %% of the whole core" % (100 * rule, 100 * whole))
    print("  feed-through gap  %10.1f um" % plan.gap)
    print("  channel height    %10.1f um" % (plan.channel[3] - plan.channel[1]))
    print("  TopMetal1 straps  %10.1f um offset, %.2f um clear of the slot and gap edges"
          % (plan.top_strap_offset, plan.top_strap_clearance))
    print("  Metal5 straps     %10.1f rows offset, %.2f um from the channel's edges"
          % (plan.channel_strap_offset_rows, plan.channel_strap_clearance))
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Floorplan of rsc_top")
    sub = parser.add_subparsers(dest="command", required=True)
    derive = sub.add_parser("derive", help="derive the die from a placed cell area")
    derive.add_argument("--cell-area", type=float, help="um2; default cell_area_basis")
    write = sub.add_parser("tcl", help="write the floorplan Tcl")
    write.add_argument("output")
    args = parser.parse_args()

    plan = load()
    if args.command == "derive":
        cell_area = args.cell_area or plan.s["cell_area_basis"]
        report(plan, cell_area)
        return 0

    width, height = plan.derive(plan.s["cell_area_basis"])
    if abs(width - plan.width) > 0.01 or abs(height - plan.height) > 0.01:
        sys.exit("floorplan: die %.2f x %.2f in the settings, %.2f x %.2f derived from cell_area_basis"
                 % (plan.width, plan.height, width, height))
    write_tcl(plan, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
