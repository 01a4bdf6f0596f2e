#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);\n", re.M | re.S)
OUTPUT = re.compile(r"\.(Y|X|Q)\(\s*\S")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist without the spare cells that drive nothing. Spares in use and the tie "
        "cells stay.")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    dropped = 0
    kept = 0

    def drop(match):
        nonlocal dropped, kept
        name, pins = match.groups()
        if not name.startswith(args.prefix) or "_tie_" in name:
            return match.group(0)
        if OUTPUT.search(pins):
            kept += 1
            return match.group(0)
        dropped += 1
        return ""

    head = text.index(");") + 2
    Path(args.out).write_text(text[:head] + INSTANCE.sub(drop, text[head:]))
    print(f"{args.out}: {dropped} unused spare cells left out, {kept} in use kept")


if __name__ == "__main__":
    main()
