#!/usr/bin/env python3
"""Cells and area that each layout stage adds or changes, from the logs of a layout build."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    # label, log under the build, log name
    ("placement buffering", "run", "3_4_place_resized.log"),
    ("clock tree and repair after it", "cts", "4_1_cts.log"),
    ("global route repair", "route", "5_1_grt.log"),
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


def logs_dir(build, stage):
    return Path(build) / stage / "logs" / "ihp-sg13g2" / "tusker_cge" / "base"


def area_of(path):
    found = AREA.findall(path.read_text())
    if not found:
        sys.exit(f"stage_changes.py: no design area in {path}")
    return int(found[-1][0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="layout build folder, such as build/layout")
    args = parser.parse_args()

    build = Path(args.build)
    rows = []
    previous = area_of(logs_dir(build, "run") / "3_3_place_gp.log")
    for label, stage, name in STAGES:
        path = logs_dir(build, stage) / name
        if not path.is_file():
            sys.exit(f"stage_changes.py: missing {path}")
        text = path.read_text()
        counts = {key: sum(int(value) for pattern in patterns for value in re.findall(pattern, text))
                  for key, patterns in COUNTS.items()}
        area = area_of(path)
        rows.append((label, counts, area - previous, area))
        previous = area

    # The reset and scan enable trees are rebuilt after global placement
    trees = re.search(r"^trees: .*?(\d+) repeaters removed, (\d+) buffers added", (build / "run" / "flow.log").read_text(),
                      re.M)
    if not trees:
        sys.exit(f"stage_changes.py: no trees line in {build / 'run' / 'flow.log'}")

    # Power recovery on the routed design
    power_log = build / "power" / "power.log"
    power = re.search(r"^power: (\d+) cells downsized, (\d+) upsized, (\d+) of the same width, (\d+) added, "
                      r"(\d+) removed", power_log.read_text(), re.M) if power_log.is_file() else None
    if not power:
        sys.exit(f"stage_changes.py: no power line in {power_log}")

    print(f"{'stage':34} {'resized':>8} {'buf in':>7} {'buf out':>8} {'hold':>6} {'area um2':>10} {'total um2':>10}")
    print(f"{'reset and scan enable trees':34} {'':>8} {trees.group(2):>7} {trees.group(1):>8}")
    for label, counts, delta, area in rows:
        print(f"{label:34} {counts['resized']:>8} {counts['buffers in']:>7} {counts['buffers out']:>8} "
              f"{counts['hold buffers']:>6} {delta:>+10} {area:>10}")
    down, up, same, added, removed = power.groups()
    print(f"{'power recovery':34} {int(down) + int(up) + int(same):>8} {added:>7} {removed:>8}"
          f"   ({down} down, {up} up, {same} same width)")


if __name__ == "__main__":
    main()
