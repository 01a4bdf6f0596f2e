#!/usr/bin/env python3
"""Sum a global route congestion report by area of the die."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
EXCESS = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--row-top", type=float, required=True, help="top of the SRAM row in um")
    parser.add_argument("--cell", type=float, default=100.0, help="bin size for the hot spots in um")
    args = parser.parse_args()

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
            excess = None
    total = edges["SRAM row"] + edges["logic band"]
    print(f"congested gcell edges: {total}, {edges['SRAM row']} in the SRAM row "
          f"({edges['tracks SRAM row']} tracks over), {edges['logic band']} in the logic band "
          f"({edges['tracks logic band']} tracks over)")
    for (column, row), count in bins.most_common(5):
        print(f"  {count} at x {column * args.cell:.0f} to {(column + 1) * args.cell:.0f} um, "
              f"y {row * args.cell:.0f} to {(row + 1) * args.cell:.0f} um")


if __name__ == "__main__":
    main()
