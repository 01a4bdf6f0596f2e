#!/usr/bin/env python3
"""Sum a global route congestion report by area of the die."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
EXCESS = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--row-top", type=float, required=True, help="top of the SRAM row in um")
    parser.add_argument("--cell", type=float, default=100.0, help="bin size for the hot spots in um")
    parser.add_argument("--picture", help="PNG of the die with each congested gcell edge marked")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um, for --picture")
    parser.add_argument("--scale", type=float, default=4.0, help="um a pixel in the picture")
    args = parser.parse_args()
    if args.picture and not args.die:
        sys.exit("congestion_summary.py: --picture needs --die")
    boxes = []

    edges = Counter()
    bins = Counter()
    excess = None
    for line in Path(args.report).read_text().splitlines():
        match = EXCESS.search(line)
        if match:
            excess = int(match.group(3))
            continue
        match = BOX.search(line)
        if match:
            if excess is None:
                sys.exit(f"congestion_summary.py: a box with no congestion figure in {args.report}")
            x0, y0, x1, y1 = map(float, match.groups())
            area = "SRAM row" if (y0 + y1) / 2 < args.row_top else "logic band"
            edges[area] += 1
            edges["tracks " + area] += excess
            bins[(int(x0 // args.cell), int(y0 // args.cell))] += 1
            boxes.append((x0, y0, x1, y1, excess))
            excess = None
    total = edges["SRAM row"] + edges["logic band"]
    print(f"congested gcell edges: {total}, {edges['SRAM row']} in the SRAM row "
          f"({edges['tracks SRAM row']} tracks over), {edges['logic band']} in the logic band "
          f"({edges['tracks logic band']} tracks over)")
    for (column, row), count in bins.most_common(5):
        print(f"  {count} at x {column * args.cell:.0f} to {(column + 1) * args.cell:.0f} um, "
              f"y {row * args.cell:.0f} to {(row + 1) * args.cell:.0f} um")
    if args.picture:
        write_picture(args.picture, args.die, args.scale, args.row_top, boxes)


def write_picture(path, die, scale, row_top, boxes):
    width = int(die[0] / scale) + 1
    height = int(die[1] / scale) + 1
    # grey die, a darker SRAM row, and each congested edge in orange (1 or 2 tracks over) or red
    pixels = [[(235, 235, 235)] * width for _ in range(height)]
    for y in range(height):
        if (height - 1 - y) * scale < row_top:
            pixels[y] = [(200, 200, 200)] * width
    for x0, y0, x1, y1, excess in boxes:
        colour = (230, 140, 0) if excess <= 2 else (200, 0, 0)
        for y in range(int(y0 / scale), int(y1 / scale) + 1):
            for x in range(int(x0 / scale), int(x1 / scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    pixels[height - 1 - y][x] = colour
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
