#!/usr/bin/env python3
"""Cells and area that each layout stage adds or changes, from the logs of a layout build."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    # label, run folder under the build, log name
    ("placement buffering", "run", "3_4_place_resized.log"),
    ("clock tree and repair after it", "cts", "4_1_cts.log"),
    ("global route repair", "grt", "5_1_grt.log"),
    ("repair on extracted wires", "route", "5_2_route.log"),
]
COUNTS = {
    "resized": [r"RSZ-0039\] Resized (\d+) instances", r"RSZ-0051\] Resized (\d+) instances",
                r"RSZ-0132\] Resized (\d+) instances"],
    "buffers in": [r"RSZ-0038\] Inserted (\d+) buffers", r"RSZ-0040\] Inserted (\d+) buffers"],
    "buffers out": [r"RSZ-0059\] Removed (\d+) buffers"],
    "hold buffers": [r"RSZ-0032\] Inserted (\d+) hold buffers"],
}
AREA = re.compile(r"^Design area (\d+) um\^2 (\d+)% utilization", re.M)

# The stages on the routed design print one summary line each
ROUTED_STAGES = [
    # label, run folder, log prefix, stage log name
    ("routed repair", "repair", "repair", "5_4_repair.log"),
    ("power recovery", "power", "power", "5_5_power.log"),
]
SUMMARY = r"^{}: (\d+) cells downsized, (\d+) upsized, (\d+) of the same width, (\d+) added, (\d+) removed"


def fail(message):
    sys.exit(f"stage_changes.py: {message}")


def logs_dir(build, stage):
    return Path(build) / stage / "logs" / "ihp-sg13g2" / "tusker_cge" / "base"


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def area_of(path):
    found = AREA.findall(read(path))
    if not found:
        fail(f"no design area in {path}")
    return int(found[-1][0])


def release_3_0(build):
    """Release 3.0 routed globally and in detail in one folder, and repaired the routed design
    inside its power stage, which printed no area."""
    return not (build / "grt").is_dir()


def stage_rows(build):
    old = release_3_0(build)
    rows = {}

    # The reset and scan enable trees are rebuilt after global placement
    flow_log = build / "run" / "flow.log"
    trees = re.search(r"^trees: .*?(\d+) repeaters removed, (\d+) buffers added", read(flow_log), re.M)
    if not trees:
        fail(f"no trees line in {flow_log}")
    rows["reset and scan enable trees"] = {"buffers in": int(trees.group(2)), "buffers out": int(trees.group(1))}

    previous = area_of(logs_dir(build, "run") / "3_3_place_gp.log")
    for label, stage, name in STAGES:
        if old and stage == "grt":
            stage = "route"
        path = logs_dir(build, stage) / name
        text = read(path)
        row = {key: sum(int(value) for pattern in patterns for value in re.findall(pattern, text))
               for key, patterns in COUNTS.items()}
        row["total"] = area_of(path)
        row["area"] = row["total"] - previous
        previous = row["total"]
        rows[label] = row

    for label, stage, tag, name in ROUTED_STAGES:
        if old and stage == "repair":
            continue
        log = build / stage / f"{stage}.log"
        summary = re.search(SUMMARY.format(tag), read(log), re.M)
        if not summary:
            fail(f"no {tag} summary line in {log}")
        down, up, same, added, removed = (int(value) for value in summary.groups())
        if old:
            total = area_of(logs_dir(build, "final") / "6_report.log")
        else:
            total = area_of(logs_dir(build, stage) / name)
        rows[label] = {"resized": down + up + same, "buffers in": added, "buffers out": removed,
                       "total": total, "area": total - previous, "sizes": (down, up, same)}
        previous = total
    return rows


def cell(row, key, width, signed=False):
    if row is None or key not in row:
        return f"{'-':>{width}}"
    return f"{row[key]:>+{width}}" if signed else f"{row[key]:>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="layout build folder, such as build/layout")
    parser.add_argument("--reference", help="a build to show beside it, such as release 3.0's")
    args = parser.parse_args()

    rows = stage_rows(Path(args.build))
    reference = stage_rows(Path(args.reference)) if args.reference else None
    labels = list(rows) + [label for label in (reference or {}) if label not in rows]

    header = f"{'stage':34} {'resized':>8} {'buf in':>7} {'buf out':>8} {'hold':>6} {'area um2':>10} {'total um2':>10}"
    if reference:
        header += f" | {'resized':>8} {'buf in':>7} {'area um2':>10}"
        print(f"{'':34} {args.build:>53} | {args.reference}")
    print(header)
    for label in labels:
        row = rows.get(label)
        line = (f"{label:34} {cell(row, 'resized', 8)} {cell(row, 'buffers in', 7)} {cell(row, 'buffers out', 8)} "
                f"{cell(row, 'hold buffers', 6)} {cell(row, 'area', 10, True)} {cell(row, 'total', 10)}")
        if reference:
            other = reference.get(label)
            line += f" | {cell(other, 'resized', 8)} {cell(other, 'buffers in', 7)} {cell(other, 'area', 10, True)}"
        print(line.rstrip())
    for name, source in (("", rows), ("reference ", reference or {})):
        for label, row in source.items():
            if "sizes" in row:
                print(f"{name}{label}: {row['sizes'][0]} down, {row['sizes'][1]} up, {row['sizes'][2]} same width")
    if reference and release_3_0(Path(args.reference)):
        print("reference: the routed repair ran inside the power recovery stage, whose row holds both")


if __name__ == "__main__":
    main()
