#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    """The DEF's header lines and the text of each section by name."""
    found = {}
    header = []
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS"):
                    current = word
                    lines = []
                else:
                    header.append(line)
            elif word == "END" and line.split()[1] == current:
                found[current] = "".join(lines)
                current = None
            else:
                lines.append(line)
    return header, found


def components(text):
    cells = {}
    for name, master, rest in COMPONENT.findall(text):
        placement = PLACEMENT.search(rest)
        where = placement.groups() if placement else ("UNPLACED", None, None, None)
        cells[name] = (master, *where)
    return cells


def net_digests(text):
    """Digests of each net's pins and of its wiring."""
    digests = {}
    for block in re.split(r"\n(?=\s*- )", text):
        block = block.strip()
        if block.startswith("- "):
            cut = block.find("+")
            pins, wiring = (block, "") if cut < 0 else (block[:cut], block[cut:])
            digests[block.split()[1]] = (hashlib.sha256(" ".join(pins.split()).encode()).hexdigest(),
                                         hashlib.sha256(wiring.encode()).hexdigest())
    return digests


def plain(name):
    """A name without the escapes of its brackets, as the patch gives it."""
    return name.replace("\\", "")


def kind_of(name, master, patch_cells, fill):
    if master in fill:
        return "fill"
    if plain(name) in patch_cells:
        return "patch " + patch_cells[plain(name)]
    if name.startswith("spare_"):
        return "spare tie" if "_tie_" in name else "spare"
    if name.startswith("clkbuf_"):
        return "clock"
    if "_clone_" in name:
        return "clock gate clone"
    if name.startswith("eco_tie_"):
        return "class tie"
    if name.startswith("eco_tree_"):
        return "class buffer"
    if master == "sg13g2_antennanp":
        return "antenna diode"
    return "repair"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the ECO's final DEF with the release 1.0 DEF: cells added and removed by "
        "kind, cells of 1.0 that moved, and the outline, pins, power grid and routed nets.")
    parser.add_argument("--before", required=True, help="DEF of release 1.0")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--fill", action="append", default=[])
    parser.add_argument("--added", required=True, help="CSV of the added cells (written)")
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    patch_cells = {plain(cell["name"]): cell["role"] for cell in patch["cells"]}
    patch_removed = {plain(name) for name in patch["remove"]}
    before_header, before = sections(args.before)
    after_header, after = sections(args.after)
    old = components(before["COMPONENTS"])
    new = components(after["COMPONENTS"])
    fill = set(args.fill)

    added = {name: cell for name, cell in new.items() if name not in old}
    removed = {name: cell for name, cell in old.items() if name not in new}
    problems = []

    fill_before = sum(1 for cell in old.values() if cell[0] in fill)
    fill_after = sum(1 for cell in new.values() if cell[0] in fill)
    fill_kept = sum(1 for name, cell in old.items() if cell[0] in fill and new.get(name) == cell)
    added = {name: cell for name, cell in added.items() if cell[0] not in fill}
    removed = {name: cell for name, cell in removed.items() if cell[0] not in fill}
    counts = Counter(kind_of(name, cell[0], patch_cells, fill) for name, cell in added.items())
    by_master = Counter((kind_of(name, cell[0], patch_cells, fill), cell[0]) for name, cell in added.items())
    gone = Counter((plain(name) in patch_removed, cell[0]) for name, cell in removed.items())
    for name, cell in removed.items():
        if plain(name) not in patch_removed:
            problems.append(f"{name} ({cell[0]}) was removed but is not on the patch's list")

    moved = 0
    for name, cell in old.items():
        if name in new and cell[0] not in fill and new[name] != cell:
            moved += 1
            if moved <= 10:
                problems.append(f"{name} changed from {' '.join(map(str, cell))} to {' '.join(map(str, new[name]))}")
    if moved > 10:
        problems.append(f"{moved} cells of release 1.0 changed in all")

    die = [line for line in before_header if line.startswith("DIEAREA")]
    if die != [line for line in after_header if line.startswith("DIEAREA")]:
        problems.append("the die area differs")
    if before["PINS"] != after["PINS"]:
        problems.append("the pins differ (names, order, shapes or places)")
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        problems.append("the power grid (SPECIALNETS) differs")

    old_nets = net_digests(before["NETS"])
    new_nets = net_digests(after["NETS"])
    common = set(old_nets) & set(new_nets)
    reconnected = sum(1 for name in common if old_nets[name][0] != new_nets[name][0])
    rewired = sum(1 for name in common if old_nets[name][0] == new_nets[name][0] and old_nets[name][1] != new_nets[name][1])

    print("Cells added by kind")
    for (kind, master), count in sorted(by_master.items()):
        print(f"  {kind:16} {master:24} {count:7}")
    for kind, count in sorted(counts.items()):
        print(f"  {kind:16} {'':24} {count:7}")
    print(f"  {'all':16} {'':24} {len(added):7}")
    print("Cells removed")
    for (listed, master), count in sorted(gone.items()):
        print(f"  {'patch list' if listed else 'not listed':16} {master:24} {count:7}")
    print(f"  {'all':16} {'':24} {len(removed):7}")
    print(f"Fill cells: {fill_before} in release 1.0, {fill_after} now, {fill_kept} of them on their 1.0 sites")
    print(f"Nets: {len(new_nets) - len(common)} new, {len(old_nets) - len(common)} gone; of release 1.0, "
          f"{reconnected} with other pins and {rewired} with the same pins but other wiring")
    print(f"Cells of release 1.0 moved or changed: {moved}")

    with open(args.added, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "master", "kind", "x", "y"])
        for name, cell in sorted(added.items()):
            writer.writerow([name, cell[0], kind_of(name, cell[0], patch_cells, fill), cell[2], cell[3]])

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
