#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import re
import struct
import sys
import zlib

SCALE = 0.5
MACRO_SIZE = (685.49, 385.37)


def read_geometry(path):
    text = open(path).read()
    die = [float(v) for v in re.search(r"-die_area \{([^}]*)\}", text).group(1).split()]
    keepout = [float(v) for v in re.search(r"set floorplan_keepout \{([^}]*)\}", text).group(1).split()]
    macros = []
    for x, y in re.findall(r"^\s*\d+ \{([\d.]+) ([\d.]+) \w+\}", text, re.M):
        macros.append((float(x), float(y), float(x) + MACRO_SIZE[0], float(y) + MACRO_SIZE[1]))
    if len(macros) != 8:
        sys.exit("congestion_map: expected 8 macro sites in %s, found %d" % (path, len(macros)))
    return die, keepout, macros


def read_congestion(path):
    pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                         r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    text = open(path).read()
    edges = [(kind, int(over), *map(float, box)) for kind, over, *box in pattern.findall(text)]
    if text.count("violation type:") != len(edges):
        sys.exit("congestion_map: %d entries in %s, %d parsed" % (text.count("violation type:"), path, len(edges)))
    return edges


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("geometry")
    parser.add_argument("congestion")
    parser.add_argument("png")
    args = parser.parse_args()

    print("congestion_map: reading %s" % args.congestion)
    die, keepout, macros = read_geometry(args.geometry)
    edges = read_congestion(args.congestion)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray(b"\xff" * width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw the keep-out and the macros, then the overflowed edges
    fill(keepout, (90, 90, 90))
    for macro in macros:
        fill(macro, (190, 190, 210))
    for kind, over, x0, y0, x1, y1 in edges:
        shade = max(0, 200 - 50 * over)
        fill((x0, y0, x1, y1), (255, shade, shade) if kind == "Vertical" else (shade, shade, 255))
    write_png(args.png, pixels, width, height)

    vertical = sum(over for kind, over, *_ in edges if kind == "Vertical")
    horizontal = sum(over for kind, over, *_ in edges if kind == "Horizontal")
    print("congestion_map: %d edges, %d tracks over on vertical and %d on horizontal edges, %s"
          % (len(edges), vertical, horizontal, args.png))


if __name__ == "__main__":
    main()
