#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# Layers that a metal-only change may touch: the interconnect and its cuts, every purpose
METAL = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])\.")
SUMMARY_ROW = re.compile(r"^\s+(\d+)/(\d+)\s+\S+\s+(\d+)\s*$")


def layer_names(layer_properties):
    text = Path(layer_properties).read_text()
    pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text)
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser(
        description="List the GDS layers in which two layouts differ, by a geometric XOR, and fail when "
        "any of them is not a metal or via layer.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="XOR tile size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    run = subprocess.run(["strmxor", "-l", "-n", str(args.threads), "-p", str(args.tile), args.before, args.after],
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    if "Result summary" not in run.stdout or run.returncode not in (0, 1):
        Path(args.out).write_text(run.stdout + run.stderr)
        sys.exit(f"mask_layers: the XOR did not run to its summary (exit {run.returncode})")

    rows = []
    for line in lines[next(index for index, line in enumerate(lines) if "Result summary" in line):]:
        match = SUMMARY_ROW.match(line)
        if match:
            layer, datatype, count = (int(value) for value in match.groups())
            name = names.get((layer, datatype), "unknown")
            rows.append((layer, datatype, name, count, bool(METAL.match(name))))
    if run.returncode == 1 and not rows:
        Path(args.out).write_text(run.stdout)
        sys.exit("mask_layers: the layouts differ but no layer row was read")

    base = [row for row in rows if not row[4]]
    report = [f"XOR of {args.before} and {args.after}", "",
              f"{'layer':10} {'name':24} {'differences':>12}  kind"]
    for layer, datatype, name, count, metal in rows:
        report.append(f"{layer}/{datatype:<8} {name:24} {count:>12}  {'metal or via' if metal else 'BASE LAYER'}")
    if not rows:
        report.append("(no layer differs)")
    masks = sorted({row[2].split(".")[0] for row in rows if row[4]})
    report += ["", f"masks changed: {', '.join(masks) if masks else 'none'}",
               f"verdict: {'FAIL, base layers changed' if base else 'PASS, metal and via layers only'}"]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if base else 0)


if __name__ == "__main__":
    main()
