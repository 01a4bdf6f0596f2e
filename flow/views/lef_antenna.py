#!/usr/bin/env python3
import argparse
import tomllib
import sys

GATE = "ANTENNAGATEAREA"
DIFF = "ANTENNADIFFAREA"


class InputError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# LAYOUT DEF

def read_def(path):
    components = {}
    ports = {}
    nets = {}
    declared = {}
    counted = {}
    section = None
    statement = None

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                    counted[section] = 0
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = None
                continue

            if words[0] == "-":
                statement = []
                counted[section] += 1
            if statement is None:
                continue
            statement.extend(words)

            # Only a net's connections are kept. They end at its first option, and the wiring
            # that follows is skipped.
            if section == "NETS" and "+" in words:
                nets[statement[1]] = def_connections(statement)
                statement = None
            elif words[-1] == ";":
                if section == "COMPONENTS":
                    components[statement[1]] = statement[2]
                elif section == "PINS":
                    ports[plain_name(statement[1])] = def_options(statement)
                else:
                    nets[statement[1]] = def_connections(statement)
                statement = None

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if counted[name] != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} entries, "
                             f"{counted[name]} were read")
    return components, ports, nets


def def_options(statement):
    options = {}
    for index, word in enumerate(statement[:-1]):
        if word == "+" and statement[index + 1] in ("NET", "DIRECTION", "USE"):
            options[statement[index + 1]] = statement[index + 2]
    return options


def def_connections(statement):
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        owner, pin = statement[index + 1], statement[index + 2]
        if owner != "PIN":
            connections.append((owner, pin))
        index += 4
    return connections


# CELL LEFS

def read_cell_lefs(paths):
    figures = {}
    for path in paths:
        macro = pin = pin_end = model = None
        busbits = "[]"
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]

                if keyword == "BUSBITCHARS" and macro is None:
                    busbits = words[1].strip('"')
                elif keyword == "MACRO":
                    macro = words[1]
                elif keyword == "PIN" and macro is not None:
                    pin = pin_end = words[1]
                    if busbits != "[]":
                        pin = pin.replace(busbits[0], "[").replace(busbits[1], "]")
                    model = "OXIDE1"
                    figures[(macro, pin)] = {GATE: None, DIFF: None}
                elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin_end:
                    pin = None
                elif keyword == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin is not None and keyword == "ANTENNAMODEL":
                    model = words[1]
                elif pin is not None and keyword in (GATE, DIFF):
                    if keyword == GATE and model != "OXIDE1":
                        raise InputError(f"{path}:{number}: {macro} {pin} has gate area under {model}, "
                                         "which this script does not carry")
                    try:
                        value = float(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")

                    # Layered figures of one pin are cumulative from the bottom layer up, so
                    # the largest is the whole area on the pin
                    entry = figures[(macro, pin)]
                    entry[keyword] = value if entry[keyword] is None else max(entry[keyword], value)
    return figures


# SUMS PER PORT

def port_sums(ports, nets, components, cell_figures):
    sums = {}
    errors = []
    for name, port in sorted(ports.items()):
        if port.get("USE") in ("POWER", "GROUND"):
            continue
        net_name = port.get("NET")
        if net_name is None or net_name not in nets:
            errors.append(f"{name}: net {net_name} not found in NETS")
            continue

        total = {GATE: 0.0, DIFF: 0.0}
        for instance, pin in nets[net_name]:
            master = components.get(instance)
            if master is None:
                errors.append(f"{name}: component {instance} not found in COMPONENTS")
                continue
            figures = cell_figures.get((master, plain_name(pin)))
            if figures is None:
                errors.append(f"{name}: pin {pin} of {master} ({instance}) not found in the cell LEFs")
                continue
            if figures[GATE] is None and figures[DIFF] is None:
                errors.append(f"{name}: pin {pin} of {master} ({instance}) has no antenna figure")
                continue
            for keyword in (GATE, DIFF):
                total[keyword] += figures[keyword] or 0.0
        sums[name] = (port.get("DIRECTION"), len(nets[net_name]), total)
    return sums, errors


# ABSTRACT LEF

def split_pins(lines):
    outside = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "PIN":
            if outside:
                yield None, outside
                outside = []
            name = words[1]
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", name]:
                end += 1
            if end == len(lines):
                raise InputError(f"abstract: PIN {name} has no END")
            yield name, lines[index:end + 1]
            index = end + 1
        else:
            outside.append(lines[index])
            index += 1
    if outside:
        yield None, outside


def pin_header(block):
    direction = use = None
    port_line = len(block) - 1
    for index, line in enumerate(block):
        words = line.replace(";", " ").split()
        if words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["PORT"]:
            port_line = index
            break
    return direction, use, port_line


def add_figures(block, gate, diff):
    _, _, port_line = pin_header(block)
    head, tail = block[:port_line], block[port_line:]
    indent = block[1][:len(block[1]) - len(block[1].lstrip())]

    # Diffusion area goes ahead of the first ANTENNAMODEL, gate area into the OXIDE1 group
    diff_at = len(head)
    gate_at = None
    model = None
    for index, line in enumerate(head):
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "ANTENNAMODEL":
            if model is None:
                diff_at = index
            model = words[1]
            if model == "OXIDE1":
                gate_at = index + 1
        elif model == "OXIDE1" and keyword == GATE:
            gate_at = index + 1

    added = {}
    if diff is not None:
        added[diff_at] = [f"{indent}{DIFF} {diff:.6f} ;\n"]
    if gate is not None:
        if gate_at is None:
            gate_at = diff_at
        added.setdefault(gate_at, []).append(f"{indent}{GATE} {gate:.6f} ;\n")

    result = []
    for index, line in enumerate(head):
        result.extend(added.get(index, []))
        result.append(line)
    result.extend(added.get(len(head), []))
    return result + tail


def abstract_figures(block):
    figures = {}
    for line in block:
        words = line.replace(";", " ").split()
        if words[:1] in ([GATE], [DIFF]):
            layer = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            figures[(words[0], layer)] = float(words[1])
    return figures


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Write gate and diffusion areas onto the signal pins of the block's abstract LEF.")
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final layout DEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of every cell on a port net")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--allow", required=True,
                        help="sign-off configuration whose unread_input entry lists the lawful unread inputs")
    args = parser.parse_args()

    # Lawful unread inputs
    with open(args.allow, "rb") as handle:
        entries = tomllib.load(handle).get("allow", [])
    allowed = {name for entry in entries if entry.get("what") == "unread_input" for name in entry["names"]}

    # Sums from the layout
    components, ports, nets = read_def(args.layout)
    cell_figures = read_cell_lefs(args.cell_lef)
    sums, errors = port_sums(ports, nets, components, cell_figures)

    # Pins of the abstract
    with open(args.abstract) as handle:
        lines = handle.readlines()

    output = []
    written = inputs = outputs = 0
    unread = []
    missing = []
    seen = set()
    for name, block in split_pins(lines):
        if name is None:
            output.extend(block)
            continue
        seen.add(name)
        direction, use, _ = pin_header(block)
        if use in ("POWER", "GROUND"):
            output.extend(block)
            continue
        if name not in ports:
            errors.append(f"{name}: pin of the abstract not found in PINS")
            continue
        if name not in sums:
            if ports[name].get("USE") not in ("POWER", "GROUND"):
                continue
            errors.append(f"{name}: {use} in the abstract, {ports[name]['USE']} in the layout")
            continue

        layout_direction, connections, total = sums[name]
        if layout_direction != direction:
            errors.append(f"{name}: {direction} in the abstract, {layout_direction} in the layout")
        gate = total[GATE] if total[GATE] > 0 else None
        diff = total[DIFF] if total[DIFF] > 0 else None

        # The router's abstract can carry layered figures of its own, which must agree with the sums
        for (keyword, layer), value in abstract_figures(block).items():
            if layer is None:
                errors.append(f"{name}: the abstract already has a layer-free {keyword}")
            elif abs(value - total[keyword]) > 0.5e-6:
                errors.append(f"{name}: the abstract has {keyword} {value:.6f} LAYER {layer}, "
                              f"the layout sums to {total[keyword]:.6f}")

        if direction == "INPUT" and connections == 0:
            unread.append(name)
            output.extend(block)
            continue
        if direction in ("INPUT", "INOUT") and gate is None:
            missing.append(f"{name} ({direction}, no gate area)")
        if direction in ("OUTPUT", "INOUT") and diff is None:
            missing.append(f"{name} ({direction}, no diffusion area)")

        output.extend(add_figures(block, gate, diff))
        written += 1
        inputs += direction == "INPUT"
        outputs += direction == "OUTPUT"

    # An input that loses its last load looks unread, so only the listed ones may be
    for name in sorted(set(unread) ^ allowed):
        errors.append(f"{name}: {'unread but not listed' if name in unread else 'listed but read'}")

    # Ports left out of the abstract
    for name, port in sorted(ports.items()):
        if name not in seen and port.get("USE") not in ("POWER", "GROUND"):
            errors.append(f"{name}: port of the layout not found in the abstract")

    # Report
    if errors or missing:
        for line in errors:
            print(f"error: {line}", file=sys.stderr)
        for line in missing:
            print(f"error: {line}", file=sys.stderr)
        print(f"antenna: FAIL, {len(errors)} input errors, {len(missing)} pins without a figure",
              file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.writelines(output)

    for name in unread:
        print(f"unread input (no instance pin on its net): {name}")
    print(f"antenna: {written} pins written ({inputs} inputs, {outputs} outputs), "
          f"{len(unread)} unread inputs without a figure")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("antenna: FAIL", file=sys.stderr)
        sys.exit(1)
