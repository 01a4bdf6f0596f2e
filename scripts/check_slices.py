#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMN = re.compile(r"^\s*\{(\S+) (\d+) \{(\S*)\} (\d+) (\S+) (\d+)\}", re.M)
COMPONENT = re.compile(r"^\s*- (\S+) \S+ .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
TOLERANCE_UM = 0.001


def read_columns(path):
    columns = COLUMN.findall(Path(path).read_text())
    if not columns:
        raise ValueError(f"no columns in {path}")
    return [(prefix, int(index), middle, int(bits), float(x), int(row))
            for prefix, index, middle, bits, x, row in columns]


def read_core_bottom(path):
    match = re.search(r"^export CORE_AREA\s*\??=\s*\S+\s+(\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"no CORE_AREA in {path}")
    return float(match.group(1))


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    row_ys = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    steps = {b - a for a, b in zip(row_ys, row_ys[1:])}
    if not steps:
        raise ValueError(f"no rows in {path}")
    row_height = min(steps) / units

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for name, status, x, y, orientation in COMPONENT.findall(text, start, end):
        register = name.replace("\\", "").split("$")[0]
        places.setdefault(register, []).append((status, int(x) / units, int(y) / units, orientation))
    return row_height, places


def main():
    parser = argparse.ArgumentParser(description="Hold every sliced register of a layout to its "
                                                 "scripted site.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--slices", required=True, help="generated slice columns (slices.tcl)")
    parser.add_argument("--floorplan", required=True, help="generated floorplan settings with CORE_AREA")
    parser.add_argument("--table", help="CSV of every sliced register's site, written when all pass")
    args = parser.parse_args()

    try:
        columns = read_columns(args.slices)
        core_y = read_core_bottom(args.floorplan)
        row_height, places = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    registers = 0
    worst = (0.0, "")
    problems = []
    sites = ["register,x_um,y_um,orientation,status"]
    for prefix, index, middle, bits, x, row in columns:
        for bit in range(bits):
            name = f"{prefix}[{index}]{middle}[{bit}]"
            found = places.get(name, [])
            if len(found) != 1:
                problems.append(f"{name} is placed {len(found)} times")
                continue
            status, place_x, place_y, orientation = found[0]
            site_y = core_y + (row + bit) * row_height
            sites.append(f"{name},{x:.3f},{site_y:.3f},{orientation},{status}")
            distance = round(max(abs(place_y - site_y), abs(place_x - x)), 3)
            registers += 1
            if distance > worst[0]:
                worst = (distance, name)
            if distance > TOLERANCE_UM:
                problems.append(f"{name} at ({place_x:.2f}, {place_y:.2f}) um, {distance:.3f} um "
                                f"from its site ({x:.2f}, {site_y:.2f})")
            if status != "FIXED":
                problems.append(f"{name} is {status}, not FIXED")

    for problem in problems[:10]:
        print(f"FAIL {problem}")
    if len(problems) > 10:
        print(f"FAIL and {len(problems) - 10} more")
    print(f"{registers} registers in {len(columns)} columns, worst {worst[0]:.3f} um from its site"
          f"{' (' + worst[1] + ')' if worst[1] else ''}, tolerance {TOLERANCE_UM} um, all FIXED"
          if not problems else f"{registers} registers in {len(columns)} columns")
    if args.table and not problems:
        Path(args.table).write_text("\n".join(sites) + "\n")
        print(f"wrote {args.table}")
    print("SLICES FAIL" if problems else "SLICES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
