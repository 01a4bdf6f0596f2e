#!/usr/bin/env python3
"""Write the die, rows, pins and macros of a layout DEF as a DEF of their own."""
import argparse
import hashlib
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source-name", required=True, help="how the header names the source layout")
    parser.add_argument("--macro-prefix", default="RM_", help="masters of the macros kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        data = handle.read()
    lines = data.decode().splitlines()

    header = [line for line in lines if line.split(" ", 1)[0] in HEADER_KEYS]
    found = {line.split(" ", 1)[0] for line in header}
    if found != set(HEADER_KEYS):
        sys.exit(f"missing in {args.def_file}: {sorted(set(HEADER_KEYS) - found)}")
    # The rows give the core
    rows = [line for line in lines if line.startswith("ROW ")]
    if not rows:
        sys.exit(f"no ROW in {args.def_file}")

    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    except StopIteration:
        sys.exit(f"no PINS section in {args.def_file}")
    pins = lines[start:end + 1]
    count = int(pins[0].split()[1])
    if sum(1 for line in pins if line.lstrip().startswith("- ")) != count:
        sys.exit("PINS count does not match its entries")

    # The macros stand in the COMPONENTS section, so that the DEF reads as a netlist with cells
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    except StopIteration:
        sys.exit(f"no COMPONENTS section in {args.def_file}")
    macros = [line for line in lines[first + 1:last]
              if line.lstrip().startswith("- ") and line.split()[2].startswith(args.macro_prefix)]
    if not macros:
        sys.exit(f"no macro of {args.macro_prefix}* in {args.def_file}")
    components = [f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"]

    digest = hashlib.sha256(data).hexdigest()
    with open(args.out, "w") as out:
        out.write(f"# Die, rows, pins and macros of {args.source_name} (sha256 {digest}),\n")
        out.write("# written by scripts/pin_outline_def.py. Do not edit.\n")
        out.write("\n".join(header + rows + components + pins + ["END DESIGN"]) + "\n")
    print(f"pins: {count} pins, {len(macros)} macros, {len(rows)} rows and the die area written to {args.out}")


if __name__ == "__main__":
    main()
