#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SPECIAL = re.compile(r'([\s"\\{}\[\]$;])')
KEYS = {"cells", "new_nets", "reconnect", "remove", "classes", "clock_loads"}


def word(text):
    return SPECIAL.sub(r"\\\1", text) if text else "{}"


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{word(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return word(str(value))


def main():
    parser = argparse.ArgumentParser(
        description="Write the netlist patch (JSON) as a Tcl file that sets ::patch to the same data as "
        "nested dicts and lists.")
    parser.add_argument("patch")
    parser.add_argument("out")
    args = parser.parse_args()
    patch = json.loads(Path(args.patch).read_text())
    missing = KEYS - patch.keys()
    if missing:
        sys.exit(f"{args.patch}: no {', '.join(sorted(missing))}")
    Path(args.out).write_text(f"set ::patch {tcl(patch)}\n")
    print(f"patch: {len(patch['cells'])} cells, {len(patch['new_nets'])} new nets, "
          f"{len(patch['reconnect'])} pins reconnected, {len(patch['remove'])} cells removed, "
          f"{len(patch['classes'])} classes, {len(patch['clock_loads'])} clock loads")


if __name__ == "__main__":
    main()
