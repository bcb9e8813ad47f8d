"""Free the PLL keep-out in the block's abstract."""
import argparse
import re


def keepout_box(geometry):
    """Read the keep-out box that the floorplan script wrote."""
    text = open(geometry).read()
    match = re.search(r"set floorplan_keepout \{([\d.\s]+)\}", text)
    if not match:
        raise SystemExit("lef_keepout: no floorplan_keepout in %s" % geometry)
    return [float(value) for value in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("geometry")
    arguments = parser.parse_args()
    x0, y0, x1, y1 = keepout_box(arguments.geometry)
    text = open(arguments.lef).read()

    # Read the outline
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise SystemExit("lef_keepout: no SIZE in %s" % arguments.lef)
    width, height = float(size.group(1)), float(size.group(2))
    if (x1, y0) != (width, 0.0):
        raise SystemExit("lef_keepout: the keep-out %s is not at the south-east corner" % [x0, y0, x1, y1])

    # Split each whole-die obstruction into the two parts beside the keep-out
    whole = re.compile(r"^(\s*)RECT\s+0 0 %s %s ;$" % (re.escape(size.group(1)), re.escape(size.group(2))), re.M)
    parts = r"\1RECT 0 %g %g %g ;\n\1RECT 0 0 %g %g ;" % (y1, width, height, x0, y1)
    text, count = whole.subn(parts, text)
    if count == 0:
        raise SystemExit("lef_keepout: no whole-die obstruction in %s" % arguments.lef)

    # Give the footprint as the L shape that leaves the corner to the chip
    overlap = ("    LAYER OVERLAP ;\n"
               "     POLYGON 0 0 %g 0 %g %g %g %g %g %g 0 %g ;\n"
               % (x0, x0, y1, width, y1, width, height, height))
    text, count = re.subn(r"(\n  OBS\n)", r"\1" + overlap.replace("\\", "\\\\"), text, count=1)
    if count != 1:
        raise SystemExit("lef_keepout: no OBS section in %s" % arguments.lef)

    open(arguments.lef, "w").write(text)
    layers = len(re.findall(r"RECT 0 0 %g %g ;" % (x0, y1), text))
    print("lef_keepout: freed %g x %g um at the south-east corner on %d layers" % (x1 - x0, y1 - y0, layers))


if __name__ == "__main__":
    main()
