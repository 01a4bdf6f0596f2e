#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
# Changes below these are reported as equal
DELAY_STEP_NS = 0.001
CAP_STEP_PF = 0.0001


# LEF

def lef_pins(path):
    """Each PIN's lines in order, split into shape lines and antenna lines, and the die size."""
    pins = {}
    order = []
    size = None
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = " ".join(words)
        elif words[0] == "PIN" and name is None:
            name = words[1]
            pins[name] = ([], [])
            order.append(name)
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None:
            antenna = words[0].startswith("ANTENNA")
            pins[name][1 if antenna else 0].append(" ".join(words))
    return size, order, pins


def compare_lef(before, after):
    faults = []
    size_before, order_before, pins_before = lef_pins(before)
    size_after, order_after, pins_after = lef_pins(after)
    if size_before != size_after:
        faults.append(f"die size {size_before} became {size_after}")
    if order_before != order_after:
        faults.append("pin names or their order differ")
    shapes = sum(1 for name in order_before for line in pins_before[name][0] if line.startswith("RECT"))
    changed = [name for name in order_before if name in pins_after and pins_before[name][0] != pins_after[name][0]]
    for name in changed:
        faults.append(f"pin {name}: direction, layer or shapes differ")
    antenna = [name for name in order_before if name in pins_after and pins_before[name][1] != pins_after[name][1]]
    print(f"lef: {len(order_before)} pins and {shapes} pin shapes, {len(changed)} changed; die {size_after}")
    print(f"lef: antenna figures changed on {len(antenna)} pins{': ' + ', '.join(antenna) if antenna else ''}")
    return faults


# LIBERTY

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def liberty_arcs(path):
    """Pin capacitances and, for each arc, the largest value of each table."""
    capacitance = {}
    arcs = {}
    stack = []
    pin = None
    arc = None
    table = None
    values = []
    in_values = False
    seen = {}
    for line in Path(path).read_text().splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = name
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": ""}
            elif kind in TABLES and arc is not None:
                table = kind
                values = []
        elif table is not None:
            if "values" in line:
                in_values = True
                line_values = line[line.index("values") + len("values"):]
            else:
                line_values = line
            if in_values:
                values += [float(number) for number in NUMBER.findall(line_values)]
            if ");" in line:
                in_values = False
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and arc is not None and attribute.group(1) in arc:
                arc[attribute.group(1)] = attribute.group(2)
            elif attribute and pin is not None and arc is None and attribute.group(1) == "capacitance":
                capacitance[pin] = float(attribute.group(2))
        closes = line.count("}")
        for _ in range(closes):
            if not stack:
                break
            kind = stack.pop()
            if kind in TABLES and table is not None:
                prefix = (pin, arc["related_pin"], arc["timing_type"])
                arc.setdefault("tables", {})[table] = max(values) if values else 0.0
                table = None
            elif kind == "timing" and arc is not None:
                prefix = (pin, arc["related_pin"], arc["timing_type"])
                index = seen.get(prefix, 0)
                seen[prefix] = index + 1
                for name, value in arc.get("tables", {}).items():
                    arcs[prefix + (index, name)] = value
                arc = None
            elif kind == "pin":
                pin = None
    return capacitance, arcs


def compare_liberty(before, after, corner):
    faults = []
    cap_before, arcs_before = liberty_arcs(before)
    cap_after, arcs_after = liberty_arcs(after)
    if set(cap_before) != set(cap_after):
        faults.append(f"liberty {corner}: pins differ")
    if set(arcs_before) != set(arcs_after):
        faults.append(f"liberty {corner}: arcs differ ({len(arcs_before)} and {len(arcs_after)} tables)")
    caps = [(abs(cap_after[p] - cap_before[p]), p, cap_before[p], cap_after[p])
            for p in cap_before if p in cap_after and abs(cap_after[p] - cap_before[p]) >= CAP_STEP_PF]
    tables = [(abs(arcs_after[k] - arcs_before[k]), k, arcs_before[k], arcs_after[k])
              for k in arcs_before if k in arcs_after and abs(arcs_after[k] - arcs_before[k]) >= DELAY_STEP_NS]
    print(f"liberty {corner}: {len(cap_before)} pins, {len(caps)} with a capacitance change of "
          f"{CAP_STEP_PF * 1000:g} fF or more")
    for delta, pin, old, new in sorted(caps, reverse=True)[:5]:
        print(f"  capacitance {pin}: {old * 1000:.2f} -> {new * 1000:.2f} fF")
    print(f"liberty {corner}: {len(arcs_before)} tables, {len(tables)} whose largest value moved by "
          f"{DELAY_STEP_NS * 1000:g} ps or more")
    for delta, key, old, new in sorted(tables, reverse=True)[:8]:
        pin, related, kind, index, table = key
        print(f"  {pin} from {related} ({kind}, {table}): {old:.4f} -> {new:.4f} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and timing models of two releases' views")
    parser.add_argument("--before", required=True, help="views folder of the earlier release")
    parser.add_argument("--after", required=True, help="views folder of the later release")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    before = Path(args.before)
    after = Path(args.after)
    needed = [f"{args.top}.lef"] + [f"{args.top}_{corner}.lib" for corner in CORNERS]
    missing = [str(folder / name) for folder in (before, after) for name in needed if not (folder / name).is_file()]
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        return 1

    faults = compare_lef(before / f"{args.top}.lef", after / f"{args.top}.lef")
    for corner in CORNERS:
        faults += compare_liberty(before / f"{args.top}_{corner}.lib", after / f"{args.top}_{corner}.lib", corner)
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print("PASS pins, pin order, die size and the timing models' pins and arcs are those of the earlier release")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
