"""Small picture of the final layout for the README."""
import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

# Layer numbers of IHP SG13G2
LAYERS = {
    "Metal1": ((8, 0), "#b0b0b0"),
    "Metal5": ((67, 0), "#6080d0"),
    "TopMetal1": ((126, 0), "#d09040"),
}


# Read the spare groups' places from the DEF, in um
def spare_groups(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    for group, x, y in re.findall(r"^\s*-\s+spare_g(\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        groups.setdefault(group, []).append((int(x) / units, int(y) / units))
    if not groups:
        raise SystemExit("small_picture: no spare cell in %s" % def_path)
    return {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            for group, places in groups.items()}


# Places of the clock gate cells of a DEF, in um
def clock_gates(def_path, cell):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = [(int(x) / units, int(y) / units) for x, y in
              re.findall(r"^\s*-\s+\S+\s+%s\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(cell), text, re.M)]
    if not places:
        raise SystemExit("small_picture: no %s in %s" % (cell, def_path))
    return places


# Groups that hold a spare which a change put in service
def used_groups(spares_path):
    spares = json.load(open(spares_path))["spares"].values()
    return {re.match(r"spare_g(\d+)_", spare).group(1) for spare in spares}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--spares", metavar="DEF", help="mark the spare cell groups of this DEF")
    parser.add_argument("--used", metavar="JSON", help="mark apart the groups whose spares this patch uses")
    parser.add_argument("--gates", metavar="CELL", help="mark the clock gates of this cell in the DEF of --spares")
    arguments = parser.parse_args()

    # Show the top cell with its instances as frames
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()

    # Draw the cells' first metal and the two grid layers
    for name, ((layer, datatype), color) in LAYERS.items():
        properties = lay.LayerProperties()
        properties.source = "%d/%d@1" % (layer, datatype)
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # Mark each spare group with a square, and the groups in use larger
    if arguments.spares:
        layout = view.active_cellview().layout()
        groups = spare_groups(arguments.spares)
        used = used_groups(arguments.used) if arguments.used else set()
        markers = ((1000, "spares", 0xd02020, 15, set(groups) - used), (1001, "spares used", 0x10a040, 30, used))
        for layer, name, color, half, members in markers:
            marker = layout.layer(layer, 0)
            for group in members:
                x, y = groups[group]
                layout.top_cell().shapes(marker).insert(db.DBox(x - half, y - half, x + half, y + half))
            properties = lay.LayerProperties()
            properties.source = "%d/0@1" % layer
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
            properties.name = name
            view.insert_layer(view.end_layers(), properties)
        print("small_picture: %d spare groups marked, %d of them in use" % (len(groups), len(used)))

    # Mark each clock gate with a small diamond
    if arguments.gates and arguments.spares:
        layout = view.active_cellview().layout()
        marker = layout.layer(1002, 0)
        gates = clock_gates(arguments.spares, arguments.gates)
        for x, y in gates:
            points = [db.DPoint(x - 14, y), db.DPoint(x, y + 14), db.DPoint(x + 14, y), db.DPoint(x, y - 14)]
            layout.top_cell().shapes(marker).insert(db.DPolygon(points))
        properties = lay.LayerProperties()
        properties.source = "1002/0@1"
        properties.fill_color = 0x10a040
        properties.frame_color = 0x10a040
        properties.dither_pattern = 0
        properties.name = "clock gates"
        view.insert_layer(view.end_layers(), properties)
        print("small_picture: %d clock gates marked" % len(gates))

    # Write the picture at the die's aspect ratio
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)
    print("small_picture: wrote %s, %d x %d px" % (arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()
