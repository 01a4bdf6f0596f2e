#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from hold_wires import entries, sections

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MARK_UM = 12.0  # a used spare shows at a few pixels across the die
WIRE_UM = 3.0


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for match in re.finditer(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def wire_segments(statement):
    """Centre lines of a net's regular wiring, one pair of points a segment."""
    routing = statement.partition("+ ROUTED")[2]
    for part in re.split(r"\bNEW\b", routing):
        last = None
        for x, y in POINT.findall(part):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                yield last, point
            last = point


def render(view, box, dbu, width, path):
    view.zoom_box(box.to_dtype(dbu))
    height = int(width * box.height() / box.width())
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(
        description="Picture of the metal-only change: cells in grey, SRAMs outlined, spares in green, the "
        "spares in use in red and the changed nets' wiring in blue, for the whole die and around the change.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare cell table with its use column")
    parser.add_argument("--nets", required=True, help="changed and new nets")
    parser.add_argument("--fill", action="append", default=[])
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA.*$", text, re.M).group(0))]
    found = sections(text)
    sizes = macro_sizes(args.lef)
    spares = {row["name"]: bool(row["use"]) for row in csv.DictReader(open(args.spares))}
    changed = {line.split()[0] for line in Path(args.nets).read_text().splitlines() if line.strip()}

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco2")
    names = ["die", "sram", "cells", "spare", "used", "wire"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    mark = int(MARK_UM * units / 2)
    focus = db.Box()
    start, end = found["COMPONENTS"]
    for name, master, x, y, orient in COMPONENT.findall(text[start:end]):
        if master in args.fill or master not in sizes:
            continue
        x, y = int(x), int(y)
        width, height = (int(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if spares.get(name):
            centre = db.Point(x + width // 2, y + height // 2)
            top.shapes(layers["used"]).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
            focus += db.Box(x, y, x + width, y + height)
        elif name in spares:
            top.shapes(layers["spare"]).insert(db.Box(x, y, x + width, y + height))
        elif width > 100 * units:
            top.shapes(layers["sram"]).insert(db.Box(x, y, x + width, y + height))
        else:
            top.shapes(layers["cells"]).insert(db.Box(x, y, x + width, y + height))

    start, end = found["NETS"]
    drawn = 0
    wire = int(WIRE_UM * units)
    for name, statement in entries(text[start:end].split("\n", 1)[1]):
        if name not in changed:
            continue
        drawn += 1
        for first, second in wire_segments(statement):
            path = db.Path([db.Point(*first), db.Point(*second)], wire, wire // 2, wire // 2)
            top.shapes(layers["wire"]).insert(path)
            focus += path.bbox()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    styles = {"die": (0x000000, 0xFFFFFF, 1), "sram": (0x404040, 0xD8D8D8, 1), "cells": (0xC0C0C0, 0xC0C0C0, 0),
              "spare": (0x30B030, 0x30E030, 0), "used": (0xFF2020, 0xFF2020, 0), "wire": (0x1060FF, 0x1060FF, 0)}
    for name, layer in layers.items():
        frame, fill, dither = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    render(view, db.Box(*die), layout.dbu, args.width, args.out)
    margin = int(40 * units)
    zoomed = Path(args.out).with_name(Path(args.out).stem + "_change.png")
    render(view, focus.enlarged(margin, margin), layout.dbu, args.width, str(zoomed))
    print(f"{args.out}, {zoomed.name}: {sum(spares.values())} spares in use and {drawn} nets marked")


if __name__ == "__main__":
    main()
