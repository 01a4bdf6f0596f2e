#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from hold_wires import entries, sections

CELL = re.compile(r"^\s*- (\S+) (\S+)(.*?);\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Compare a metal-only change with its start: the cells, ports, supply wiring, die and "
        "rows must be the same, and the nets whose connections or wiring differ are listed.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="file for the names of the changed and new nets")
    parser.add_argument("--touched", help="nets that the change may rewire: any other net of the start must "
                        "keep its wiring")
    args = parser.parse_args()

    before = Path(args.before).read_text()
    after = Path(args.after).read_text()
    found_before = sections(before)
    found_after = sections(after)
    failures = []

    def body(text, found, name):
        start, end = found[name]
        return text[start:end]

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
        same = body(before, found_before, name) == body(after, found_after, name)
        print(f"{name:16} {'same' if same else 'DIFFERENT'}")
        if not same:
            failures.append(name)
    for keyword in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
        lines_before = [line for line in before[:found_before["COMPONENTS"][0]].splitlines() if line.startswith(keyword)]
        lines_after = [line for line in after[:found_after["COMPONENTS"][0]].splitlines() if line.startswith(keyword)]
        same = lines_before == lines_after
        print(f"{keyword:16} {'same' if same else 'DIFFERENT'} ({len(lines_after)} lines)")
        if not same:
            failures.append(keyword)

    cells = len(CELL.findall(body(after, found_after, "COMPONENTS")))
    nets_before = dict(entries(body(before, found_before, "NETS").split("\n", 1)[1]))
    nets_after = dict(entries(body(after, found_after, "NETS").split("\n", 1)[1]))
    removed = sorted(set(nets_before) - set(nets_after))
    added = sorted(set(nets_after) - set(nets_before))
    changed = sorted(name for name in nets_after if name in nets_before and nets_after[name] != nets_before[name])
    Path(args.nets).write_text("".join(f"{name} changed\n" for name in changed) + "".join(f"{name} new\n" for name in added))
    if "COMPONENTS" not in failures:
        print(f"cells: {cells}, each with the same master, place, orientation and status")
    print(f"nets: {len(nets_after)}, {len(changed)} of the start changed, {len(added)} new, {len(removed)} removed")
    if removed:
        failures.append("nets removed")
    if args.touched:
        touched = {line.split()[0] for line in Path(args.touched).read_text().splitlines() if line.strip()}
        moved = sorted(set(changed) - touched)
        print(f"nets of the start changed beyond the touched ones: {len(moved)}")
        for name in moved:
            print(f"  {name}")
        if moved:
            failures.append("wiring of untouched nets changed")
    if failures:
        print(f"FAIL: {', '.join(failures)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
