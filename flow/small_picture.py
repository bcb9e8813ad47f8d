"""Small picture of the final layout for the README."""
import argparse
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
    return [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            for places in groups.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--spares", metavar="DEF", help="mark the spare cell groups of this DEF")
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

    # Mark each spare group with a square
    if arguments.spares:
        layout = view.active_cellview().layout()
        marker = layout.layer(1000, 0)
        groups = spare_groups(arguments.spares)
        for x, y in groups:
            layout.top_cell().shapes(marker).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
        properties = lay.LayerProperties()
        properties.source = "1000/0@1"
        properties.fill_color = 0xd02020
        properties.frame_color = 0xd02020
        properties.dither_pattern = 0
        properties.name = "spares"
        view.insert_layer(view.end_layers(), properties)
        print("small_picture: %d spare groups marked" % len(groups))

    # Write the picture at the die's aspect ratio
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)
    print("small_picture: wrote %s, %d x %d px" % (arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()
