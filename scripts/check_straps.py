#!/usr/bin/env python3
import argparse
import re
import sys

from special_nets import read_layer_wires, vertical, x_extent, y_extent

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")
ROW = re.compile(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (?:N|S|FN|FS) DO (\d+) BY 1 STEP (\d+) 0 ;$")


def read_rows(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("ROW "):
                continue
            match = ROW.match(line.strip())
            if not match:
                raise ValueError(f"line {number}: can't read this row: {line.strip()}")
            name, x, y, count, step = match.groups()
            rows.append((name, int(x), int(x) + int(count) * int(step), int(y)))
    if not rows:
        raise ValueError(f"no ROW in {path}")
    return rows


def row_height(rows):
    # Rows abut, so the least step between row origins is the site height.
    origins = sorted({y for _, _, _, y in rows})
    steps = [upper - lower for lower, upper in zip(origins, origins[1:])]
    if not steps:
        raise ValueError("the rows have a single origin, so their height is unknown")
    return min(steps)


def main():
    parser = argparse.ArgumentParser(description="Fail unless a VDD and a VSS TopMetal1 wire run north to "
                                                 "south over every row segment of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    args = parser.parse_args()

    try:
        rows = read_rows(args.def_file)
        height = row_height(rows)
        units, wires = read_layer_wires(args.def_file, LAYER, NETS)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("STRAPS FAIL")
        return 2

    def um(value):
        return f"{value / units:.2f}"

    # SPANS OF EACH NET
    spans = {}
    for net in NETS:
        spans[net] = [(*x_extent(wire), *y_extent(wire)) for wire in wires[net] if vertical(wire)]
        if not spans[net]:
            print(f"FAIL {net} has no {LAYER} wire running north to south")
            print("STRAPS FAIL")
            return 2

    # SEGMENTS
    failures = []
    fewest = {net: None for net in NETS}
    for name, left, right, bottom in rows:
        top = bottom + height
        missing = []
        for net in NETS:
            count = sum(1 for west, east, south, north in spans[net]
                        if left <= west and east <= right and south <= bottom and top <= north)
            if count == 0:
                missing.append(net)
            if fewest[net] is None or count < fewest[net][0]:
                fewest[net] = (count, name)
        if missing:
            failures.append(f"{name} at y = {um(bottom)} um, x {um(left)} to {um(right)} um "
                            f"({um(right - left)} um): no {' or '.join(missing)} strap over it")

    narrowest = min(rows, key=lambda row: row[2] - row[1])
    name, left, right, _ = narrowest
    print(f"{len(rows)} row segments checked, {height / units:.2f} um high")
    print(f"narrowest: {name}, {um(right - left)} um, x {um(left)} to {um(right)} um")
    print("fewest straps over a segment: "
          + ", ".join(f"{net} {count} ({row})" for net, (count, row) in fewest.items()))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"segments short of a strap: {len(failures)}")
    print("STRAPS FAIL" if failures else "STRAPS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
