#!/usr/bin/env python3
import argparse
import sys

UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_nets(path, wanted):
    names = {}
    cap_unit = res_unit = None
    found = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNIT_SCALE[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNIT_SCALE[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    names[key] = name.replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = {"cap": float(total), "res": 0.0, "nodes": 0}
                section = "net"
                continue
            if net is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    found[net]["res"] += float(fields[3])
                    found[net]["nodes"] += 1
    if cap_unit is None or res_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT line")
    for values in found.values():
        values["cap"] *= cap_unit
        values["res"] *= res_unit
    return found


def main():
    parser = argparse.ArgumentParser(description="Total capacitance and resistance of chosen nets in SPEF files")
    parser.add_argument("--net", action="append", required=True, help="net name as in the netlist")
    parser.add_argument("spef", nargs="+", help="LABEL=FILE")
    args = parser.parse_args()

    columns = []
    for item in args.spef:
        label, path = item.split("=", 1)
        columns.append((label, read_nets(path, set(args.net))))

    missing = [(label, net) for label, nets in columns for net in args.net if net not in nets]
    for label, net in missing:
        print(f"missing net {net} in {label}", file=sys.stderr)

    print("net," + ",".join(f"{label} C fF,{label} R ohm" for label, _ in columns))
    for net in args.net:
        cells = []
        for _, nets in columns:
            if net in nets:
                cells += [f"{nets[net]['cap']:.2f}", f"{nets[net]['res']:.1f}"]
            else:
                cells += ["", ""]
        print(net + "," + ",".join(cells))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
