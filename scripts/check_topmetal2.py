"""TopMetal2 spacing beside wide lines (the kit's TM2.bR) in a GDS."""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    arguments = parser.parse_args()

    # Read the layout and its TopMetal2 shapes, macros and cells included
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print("check_topmetal2: FAIL, no top cell in %s" % arguments.gds)
        return 1
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    print("check_topmetal2: %s, top cell %s, %d TopMetal2 polygons" % (arguments.gds, top.name, metal.count()))

    # Keep the parts of lines wider than 5 um
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print("check_topmetal2: %d polygons with parts wider than %.1f um" % (wide.count(), WIDE_UM))

    # Measure the space from each wide part to every line along a run over 50 um
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = wide.separation_check(metal - wide, space, False, db.Metrics.Projection, None, run)
    within = wide.space_check(space, False, db.Metrics.Projection, None, run)
    faults = pairs.count() + within.count()
    for pair in list(pairs.each())[:10] + list(within.each())[:10]:
        box = pair.bbox()
        print("fault: %.1f um apart at (%.2f, %.2f) to (%.2f, %.2f)"
              % (pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    verdict = "PASS" if faults == 0 else "FAIL"
    print("check_topmetal2: %s, %d places under %.1f um beside a wide line over %.0f um"
          % (verdict, faults, SPACE_UM, RUN_UM))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
