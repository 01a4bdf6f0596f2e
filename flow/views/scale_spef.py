#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file, resistance kept")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    sys.exit(f"{args.source}: expected *C_UNIT 1 PF, found {line.strip()}")
            elif line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{args.source}: unread capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit(f"{args.source}: no nets")
    print(f"{args.target}: {nets} nets, capacitance x {args.factor}")


if __name__ == "__main__":
    main()
