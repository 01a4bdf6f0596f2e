#!/usr/bin/env python3
"""Hold the pin capacitance of a timing model's ports to a bound."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

UNITS = {"ff": 1.0, "pf": 1000.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pins", default="tile_*", help="port name pattern")
    parser.add_argument("--max-ff", type=float, required=True)
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() not in UNITS:
        print(f"pin loads: FAIL no capacitive_load_unit in {args.liberty}")
        return 1
    scale = float(unit.group(1)) * UNITS[unit.group(2).lower()]

    loads = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if not fnmatch.fnmatchcase(name, args.pins):
            continue
        head = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*([\d.eE+-]+)", head)
        if direction and direction.group(1) == "input":
            if not capacitance:
                print(f"pin loads: FAIL input {name} has no capacitance")
                return 1
            loads[name] = float(capacitance.group(1)) * scale
    if not loads:
        print(f"pin loads: FAIL no input pin matches {args.pins} in {args.liberty}")
        return 1

    worst = max(loads, key=loads.get)
    over = sorted(name for name, load in loads.items() if load > args.max_ff)
    verdict = "FAIL" if over else "PASS"
    print(f"pin loads: {verdict} {len(loads)} input pins {args.pins}, largest {loads[worst]:.1f} fF at {worst}, "
          f"{len(over)} over {args.max_ff:.1f} fF")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
