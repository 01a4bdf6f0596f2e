#!/usr/bin/env python3
import argparse
import csv
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Mark the spare cells that the mapping list uses in the spare "
                                     "cell table, and count those left by type.")
    parser.add_argument("--table", required=True, help="spare cell table of the start")
    parser.add_argument("--map", required=True, help="the mapping list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = {row["spare"]: row for row in csv.DictReader(open(args.map))}
    rows = list(csv.DictReader(open(args.table)))
    missing = set(used) - {row["name"] for row in rows}
    if missing:
        raise SystemExit(f"spare_table: not in the table: {sorted(missing)}")
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "type", "x", "y", "use"])
        for row in rows:
            use = used.get(row["name"])
            writer.writerow([row["name"], row["type"], row["x"], row["y"],
                             f"release 1.2: {use['function']} driving {use['output']}" if use else ""])
    left = Counter(row["type"] for row in rows if row["name"] not in used and "_tie_" not in row["name"])
    taken = Counter(row["type"] for row in rows if row["name"] in used)
    print(f"{Path(args.out).name}: {sum(taken.values())} spares in use, {sum(left.values())} left")
    for master in sorted(left):
        print(f"  {master:18} used {taken[master]:3}  left {left[master]:3}")


if __name__ == "__main__":
    main()
