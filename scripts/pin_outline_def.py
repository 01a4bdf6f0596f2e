#!/usr/bin/env python3
"""Write the die and pins of a layout DEF as a DEF of their own."""
import argparse
import hashlib
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source-name", required=True, help="how the header names the source layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        data = handle.read()
    lines = data.decode().splitlines()

    header = [line for line in lines if line.split(" ", 1)[0] in HEADER_KEYS]
    found = {line.split(" ", 1)[0] for line in header}
    if found != set(HEADER_KEYS):
        sys.exit(f"missing in {args.def_file}: {sorted(set(HEADER_KEYS) - found)}")

    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    except StopIteration:
        sys.exit(f"no PINS section in {args.def_file}")
    pins = lines[start:end + 1]
    count = int(pins[0].split()[1])
    if sum(1 for line in pins if line.lstrip().startswith("- ")) != count:
        sys.exit("PINS count does not match its entries")

    digest = hashlib.sha256(data).hexdigest()
    with open(args.out, "w") as out:
        out.write(f"# Die and pins of {args.source_name} (sha256 {digest}),\n")
        out.write("# written by scripts/pin_outline_def.py. Do not edit.\n")
        out.write("\n".join(header + pins + ["END DESIGN"]) + "\n")
    print(f"pins: {count} pins and the die area written to {args.out}")


if __name__ == "__main__":
    main()
