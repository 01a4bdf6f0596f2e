import re
from collections import namedtuple

START = r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \)"
PATH = re.compile(START + r" \( (-?\d+|\*) (-?\d+|\*) \)(?: ;)?$")
VIA = re.compile(START + r" [A-Za-z_]\S*(?: ;)?$")

Wire = namedtuple("Wire", "shape width x1 y1 x2 y2 line")


def vertical(wire):
    return wire.x1 == wire.x2 and wire.y1 != wire.y2


def x_extent(wire):
    return wire.x1 - wire.width // 2, wire.x1 + wire.width - wire.width // 2


def y_extent(wire):
    return min(wire.y1, wire.y2), max(wire.y1, wire.y2)


def read_layer_wires(path, layer, nets):
    # Any other line of a wanted net that names the layer (a RECT, a bent path, an extension)
    # raises, so that no shape is dropped unseen.
    units = None
    wires = {net: [] for net in nets}
    found = set()
    net = None
    in_section = False
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not in_section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("SPECIALNETS"):
                    in_section = True
                continue
            if text.startswith("END SPECIALNETS"):
                ended = True
                break

            words = text.split()
            if text.startswith("- "):
                net = words[1]
                if net in wires:
                    found.add(net)
                    if layer in words:
                        raise ValueError(f"line {number}: can't read a {layer} wire in the net's header")
            elif net in wires and layer in words:
                match = PATH.match(text) or VIA.match(text)
                if not match or match.group(1) != layer:
                    raise ValueError(f"line {number}: can't read this {layer} shape of {net}: {text}")
                if match.re is PATH:
                    _, width, shape, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires[net].append(Wire(shape, int(width), int(x1), int(y1), int(x2), int(y2), number))
            if text.endswith(";"):
                net = None

    if units is None:
        raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")
    if not in_section or not ended:
        raise ValueError(f"no complete SPECIALNETS section in {path}")
    missing = [net for net in nets if net not in found]
    if missing:
        raise ValueError(f"no special net {', '.join(missing)} in {path}")
    return units, wires
