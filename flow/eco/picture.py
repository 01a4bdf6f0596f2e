#!/usr/bin/env python3
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

from cell_changes import components, sections

COLOURS = {
    "patch": 0xFF3030,
    "clock": 0x30A0FF,
    "spare": 0x30E030,
    "other": 0xFFD000,
}
MARK = 12.0  # um, so that a cell shows at a few hundred pixels across the die


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def group(kind):
    if kind.startswith("patch"):
        return "patch"
    if kind.startswith("clock"):
        return "clock"
    if kind.startswith("spare"):
        return "spare"
    return "other"


def main():
    parser = argparse.ArgumentParser(
        description="Placement picture of the ECO: the cells of release 1.0 in grey, the SRAMs outlined, "
        "and the added cells marked by kind in colour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True, help="CSV of cell_changes.py")
    parser.add_argument("--fill", action="append", default=[])
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, found = sections(args.def_file)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(header)).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in header if line.startswith("DIEAREA")))]
    sizes = macro_sizes(args.lef)
    added = {row["name"]: row["kind"] for row in csv.DictReader(open(args.added))}

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["die", "sram", "cells", "patch", "clock", "spare", "other"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    mark = int(MARK * units / 2)
    for name, (master, status, x, y, orient) in components(found["COMPONENTS"]).items():
        if master in args.fill or x is None or master not in sizes:
            continue
        x, y = int(x), int(y)
        width, height = (int(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in added:
            centre_x, centre_y = x + width // 2, y + height // 2
            top.shapes(layers[group(added[name])]).insert(
                db.Box(centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark))
        elif width > 100 * units:
            top.shapes(layers["sram"]).insert(db.Box(x, y, x + width, y + height))
        else:
            top.shapes(layers["cells"]).insert(db.Box(x, y, x + width, y + height))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    styles = {"die": (0x000000, 0xFFFFFF, 1), "sram": (0x404040, 0xD8D8D8, 1), "cells": (0xB0B0B0, 0xB0B0B0, 0)}
    styles.update({name: (colour, colour, 0) for name, colour in COLOURS.items()})
    for name, layer in layers.items():
        frame, fill, dither = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(added)} added cells marked")


if __name__ == "__main__":
    main()
