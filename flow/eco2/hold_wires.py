#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LAYER = re.compile(r"^LAYER\s+(\S+)")
WIDTH = re.compile(r"^\s*WIDTH\s+([\d.]+)\s*;")
NDR_LAYER = re.compile(r"\+ LAYER (\S+) WIDTH (\d+)")


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        match = LAYER.match(line)
        if match:
            layer, routing = match.group(1), False
            continue
        if layer and re.search(r"\bTYPE\s+ROUTING\b", line):
            routing = True
        match = WIDTH.match(line)
        if layer and routing and match and layer not in widths:
            widths[layer] = round(float(match.group(1)) * units)
    return widths


def sections(text):
    """Start and end offsets of each section, by its keyword."""
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n", text, re.M):
        end = text.index(f"\nEND {match.group(1)}\n", match.end())
        found[match.group(1)] = (match.start(), end + len(f"\nEND {match.group(1)}\n"))
    return found


def entries(body):
    """Each '- name ... ;' statement of a section body, with its name."""
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        yield match.group(1), match.group(0)


def parse_point(token, last):
    values = token.strip("() ").split()
    if len(values) != 2:
        raise ValueError(f"point with extension: {token}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return x, y


def special_routing(statement, widths, ndr_widths):
    """Regular routing of one net as special shapes: each path as rectangles with the half-width
    extension that regular routing has at its ends, vias where they stand, patches as they are."""
    head, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return head, [], []
    rects = []
    vias = []
    for part in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens.pop(0)
        width = widths[layer]
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        elif layer in ndr_widths:
            width = ndr_widths[layer]
        half = width // 2
        points = []
        last = (0, 0)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("() ").split())
                x, y = last
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 2
                continue
            if token.startswith("("):
                last = parse_point(token, last)
                points.append(last)
            else:
                vias.append((layer, last, token))
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise ValueError(f"diagonal segment in {head.split()[1]}")
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                          max(y1, y2) + half))
    return head, rects, vias


def cell_boxes(text, cell_lef, names, units):
    """Boxes of the named cells, from their places in the DEF and their sizes in the LEF."""
    sizes = {match.group(1): (float(match.group(2)), float(match.group(3)))
             for match in re.finditer(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(cell_lef).read_text(),
                                      re.M | re.S)}
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1) in names:
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)), int(match.group(4))
            boxes.append((x, y, x + round(width * units), y + round(height * units)))
    if len(boxes) != len(names):
        sys.exit(f"hold_wires: {len(names) - len(boxes)} of the named cells not found")
    return boxes


def overlaps(rect, boxes):
    _, x1, y1, x2, y2 = rect
    return any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in boxes)


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(arguments.tech_lef, units)
    touched = {line.split()[0] for line in Path(arguments.touched).read_text().splitlines() if line.strip()}
    found = sections(text)

    ndr_widths = {}
    if "NONDEFAULTRULES" in found:
        start, end = found["NONDEFAULTRULES"]
        for name, statement in entries(text[start:end].split("\n", 1)[1]):
            ndr_widths[name] = {layer: int(width) for layer, width in NDR_LAYER.findall(statement)}

    # Wiring over a spare that the change takes would shut its pins in: those nets stay regular,
    # and the router may move them to reach the pins.
    spares = {line.split(",")[1] for line in Path(arguments.spares).read_text().splitlines()[1:] if line.strip()}
    boxes = cell_boxes(text, arguments.cell_lef, spares, units)
    released = []

    start, end = found["NETS"]
    kept = []
    held = []
    for name, statement in entries(text[start:end].split("\n", 1)[1]):
        if name in touched or "+ ROUTED" not in statement:
            kept.append(statement)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        head, rects, vias = special_routing(statement, widths, ndr_widths.get(rule.group(1)) if rule else {})
        if any(overlaps(rect, boxes) for rect in rects if rect[0] in ("Metal1", "Metal2")):
            kept.append(statement)
            released.append(name)
            continue
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip()
        lines = [head]
        first = "+ ROUTED"
        for layer, (x, y), via in vias:
            lines.append(f"      {first} {layer} 0 ( {x} {y} ) {via}")
            first = "NEW"
        for layer, x1, y1, x2, y2 in rects:
            # The reader takes no special rectangle with both sides odd: two overlapping ones, a
            # unit narrower each, cover it exactly
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
                x1 += 1
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        held.append("\n".join(lines) + " ;")
    missing = touched - {name for name, _ in entries("\n".join(kept))}
    if missing:
        sys.exit(f"hold_wires: touched nets not in the DEF: {sorted(missing)}")

    special_start, special_end = found["SPECIALNETS"]
    special = text[special_start:special_end]
    count = int(re.match(r"SPECIALNETS (\d+) ;", special).group(1))
    special_body = special.split("\n", 1)[1].rsplit("\nEND SPECIALNETS", 1)[0]
    new_special = (f"SPECIALNETS {count + len(held)} ;\n{special_body}\n" + "\n".join(held)
                   + "\nEND SPECIALNETS\n")
    new_nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    Path(arguments.out).write_text(text[:special_start] + new_special + text[special_end:start] + new_nets
                                   + text[end:])
    Path(arguments.released).write_text("".join(f"{name} released\n" for name in released))
    print(f"hold: {len(held)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(touched)} touched, {len(released)} released over the spares in use)")


def splice(arguments):
    routed = Path(arguments.routed).read_text()
    touched = {line.split()[0] for line in Path(arguments.touched).read_text().splitlines() if line.strip()}
    start, end = sections(routed)["NETS"]
    new = {name: statement for name, statement in entries(routed[start:end].split("\n", 1)[1])
           if name in touched}
    if set(new) != touched:
        sys.exit(f"splice: touched nets missing from the routed DEF: {sorted(touched - set(new))}")

    text = Path(arguments.def_file).read_text()
    start, end = sections(text)["NETS"]
    header, body = text[start:end].split("\n", 1)
    replaced = 0

    def swap(match):
        nonlocal replaced
        if match.group(1) in new:
            replaced += 1
            return new[match.group(1)]
        return match.group(0)

    body = re.sub(r"^\s*- (\S+)(.*?);\s*$", swap, body, flags=re.M | re.S)
    if replaced != len(touched):
        sys.exit(f"splice: {replaced} of {len(touched)} touched nets found in {arguments.def_file}")
    Path(arguments.out).write_text(text[:start] + header + "\n" + body + text[end:])
    print(f"splice: {replaced} touched nets take their new wiring, every other net keeps its own")


def main():
    parser = argparse.ArgumentParser(description="Hold every untouched net's wiring as special wiring for "
                                     "an incremental route, or splice the routed nets back.")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--cell-lef", required=True)
    hold_parser.add_argument("--touched", required=True)
    hold_parser.add_argument("--spares", required=True, help="the mapping list")
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--released", required=True, help="nets left to the router beside the touched ones")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
