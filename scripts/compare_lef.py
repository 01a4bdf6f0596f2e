#!/usr/bin/env python3
"""Compare the outline and the pins of two abstracts of one block."""
import argparse
import sys
from pathlib import Path


def lef_pins(path):
    """The die size, and each pin's lines in order, split into shape and antenna lines."""
    pins = {}
    order = []
    size = None
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = " ".join(words)
        elif words[0] == "PIN" and name is None:
            name = words[1]
            pins[name] = ([], [])
            order.append(name)
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None:
            antenna = words[0].startswith("ANTENNA")
            pins[name][1 if antenna else 0].append(" ".join(words))
    if size is None or not order:
        raise ValueError(f"{path} has no SIZE or no PIN")
    return size, order, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    try:
        size_before, order_before, pins_before = lef_pins(args.reference)
        size_after, order_after, pins_after = lef_pins(args.candidate)
    except (OSError, ValueError) as error:
        print(f"lef: FAIL {error}")
        return 1
    faults = []
    if size_before != size_after:
        faults.append(f"die {size_before} became {size_after}")
    if order_before != order_after:
        faults.append("pin names or their order differ")
    changed = [name for name in order_before if name in pins_after and pins_before[name][0] != pins_after[name][0]]
    faults += [f"pin {name}: direction, use, layer or shapes differ" for name in changed]
    shapes = sum(1 for name in order_before for line in pins_before[name][0] if line.startswith("RECT"))
    antenna = [name for name in order_before if name in pins_after and pins_before[name][1] != pins_after[name][1]]
    for fault in faults[:20]:
        print(f"lef: FAIL {fault}")
    print(f"lef: {'FAIL' if faults else 'PASS'} {len(order_before)} pins and {shapes} pin shapes, "
          f"{len(changed)} changed; {size_after}; antenna figures differ on {len(antenna)} pins")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
