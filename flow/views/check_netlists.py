#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(([^()]*)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ", re.M)


def supply_pins(lef_files):
    supplies = {}
    for path in lef_files:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (POWER|GROUND)", pin_body)
                if use:
                    pins[pin] = use.group(1)
            supplies[macro] = pins
    return supplies


def instances(path, masters):
    found = {}
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) not in masters:
            continue
        cell, name, pins = match.groups()
        connections = {pin.lstrip("\\").strip(): net.strip() for pin, net in CONNECTION.findall(pins)}
        found[name.lstrip("\\")] = (cell, connections)
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off netlists to the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEF")
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--supply-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--fill", action="append", default=[], help="fill master that holds no devices")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    try:
        supplies = supply_pins(args.lef)
        text = Path(args.def_file).read_text()
        start = text.index("\nCOMPONENTS ")
        components = {name.replace("\\", ""): master
                      for name, master in COMPONENT.findall(text, start, text.index("\nEND COMPONENTS", start))}
        plain = instances(args.netlist, supplies)
        powered = instances(args.supply_netlist, supplies)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    faults = []
    expected = {name: master for name, master in components.items() if master not in args.fill}
    unknown = sorted({master for master in expected.values() if master not in supplies})
    if unknown:
        faults.append(f"masters without a LEF: {', '.join(unknown)}")
    for label, netlist in (("netlist", plain), ("supply netlist", powered)):
        missing = sorted(set(expected) - set(netlist))
        extra = sorted(set(netlist) - set(expected))
        if missing:
            faults.append(f"{label} lacks {len(missing)} instances of the DEF, first {missing[0]}")
        if extra:
            faults.append(f"{label} has {len(extra)} instances outside the DEF, first {extra[0]}")
        wrong = [name for name, (cell, _) in netlist.items() if expected.get(name, cell) != cell]
        if wrong:
            faults.append(f"{label}: {len(wrong)} instances of another master than in the DEF, first {wrong[0]}")

    unpowered = []
    differing = []
    for name, (cell, connections) in powered.items():
        for pin, use in supplies[cell].items():
            net = args.power if use == "POWER" else args.ground
            if connections.get(pin) != net:
                unpowered.append(f"{name}/{pin}")
        signals = {pin: net for pin, net in connections.items() if pin not in supplies[cell]}
        if name in plain and plain[name][1] != signals:
            differing.append(name)
    supplied_plain = [name for name, (cell, connections) in plain.items()
                      if set(connections) & set(supplies[cell])]
    if unpowered:
        faults.append(f"{len(unpowered)} supply pins not on their supply net, first {unpowered[0]}")
    if differing:
        faults.append(f"{len(differing)} instances connected otherwise in the two netlists, first {differing[0]}")
    if supplied_plain:
        faults.append(f"the netlist without supply pins connects them on {len(supplied_plain)} instances")

    for fault in faults:
        print(f"FAIL {fault}")
    fills = len(components) - len(expected)
    print(f"netlists: {len(powered)} instances, {fills} fill cells left out, "
          f"{sum(len(supplies[cell]) for cell, _ in powered.values())} supply pins connected")
    print("NETLISTS FAIL" if faults else "NETLISTS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
