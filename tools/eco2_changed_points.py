#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Registers whose next state differs between two synthesized netlists, read from the "
        "equivalence report of the pair, checked against the registers that the mapping list rewires.")
    parser.add_argument("--report", required=True, help="report.json of the equivalence run")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    comparison = report.get("comparison", {})
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated") is not False:
        sys.exit(f"changed points: no complete list of differences (verdict {report.get('verdict')})")
    points = sorted({entry["golden"].rsplit(":", 1)[0] for entry in comparison["differences"]})
    loads = sorted({load.rsplit("/", 1)[0] for line in Path(args.map).read_text().splitlines()[1:] if line.strip()
                    for load in line.split(",")[4].split()})
    Path(args.out).write_text("".join(f"{point}\n" for point in points))
    print(f"registers whose next state the change alters: {len(points)}")
    for point in points:
        print(f"  {point}")
    if points != loads:
        print(f"FAIL: the mapping list rewires {loads}")
        sys.exit(1)
    print("the mapping list rewires exactly these registers")


if __name__ == "__main__":
    main()
