#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Top netlist with one instance of the block, every port wired straight out")
    parser.add_argument("--netlist", required=True, help="block netlist, read for its port declarations")
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    declarations = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(args.block)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(endmodule|wire|sg13g2_|RM_)", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        sys.exit(f"{args.netlist}: no ports of module {args.block}")

    names = [name for _, _, name in declarations]
    with open(args.out, "w") as out:
        out.write(f"module {args.top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"\n  {args.block} u_block (\n")
        out.write(",\n".join(f"    .{name}({name})" for name in names))
        out.write("\n  );\nendmodule\n")
    print(f"{args.out}: {len(names)} ports")


if __name__ == "__main__":
    main()
