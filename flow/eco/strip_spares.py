#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(.*?\);\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist without the spare cells, whose inputs are tied and whose flops are on "
        "no chain.")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    count = 0

    def drop(match):
        nonlocal count
        if match.group(1).startswith(args.prefix):
            count += 1
            return ""
        return match.group(0)

    head = text.index(");") + 2
    Path(args.out).write_text(text[:head] + INSTANCE.sub(drop, text[head:]))
    print(f"{args.out}: {count} spare cells left out")


if __name__ == "__main__":
    main()
