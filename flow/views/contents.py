#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

VIEWS = [
    ("tusker_cge.gds", "all", "Final layout, the eight SRAMs merged in"),
    ("tusker_cge.def", "all", "Final layout: placement, routing and the supply grid"),
    ("tusker_cge.lef", "all", "Abstract: outline, pins, obstructions, supply pins on TopMetal1, "
                              "gate and diffusion antenna areas on the signal pins"),
    ("tusker_cge_slow.lib", "slow, 1.08 V, 125 C, maximum RC", "Timing model written from that corner's SPEF"),
    ("tusker_cge_fast.lib", "fast, 1.32 V, -40 C (SRAMs -55 C), minimum RC",
     "Timing model written from that corner's SPEF"),
    ("tusker_cge_typ.lib", "typ, 1.20 V, 25 C, extracted RC", "Timing model written from that corner's SPEF"),
    ("tusker_cge.v", "all", "Routed netlist without fill cells, antenna diodes included"),
    ("tusker_cge_pwr.v", "all", "Routed netlist with VDD and VSS on every cell, for LVS. Fill cells "
                                "hold no devices and are left out"),
    ("tusker_cge_slow.spef", "slow, maximum RC", "Parasitics of the final layout, capacitance x 1.12"),
    ("tusker_cge_fast.spef", "fast, minimum RC", "Parasitics of the final layout, capacitance x 0.88"),
    ("tusker_cge_typ.spef", "typ, extracted RC", "Parasitics of the final layout as extracted, capacitance x 1.0"),
    ("tusker_cge_func_slow.sdc", "slow", "Functional mode port constraints at 7.40 ns, standing alone"),
    ("tusker_cge_func_fast.sdc", "fast", "Functional mode port constraints at 7.40 ns, standing alone"),
    ("tusker_cge_func_typ.sdc", "typ", "Functional mode port constraints at 7.40 ns, standing alone"),
    ("tusker_cge_shift_slow.sdc", "slow", "Scan shift mode port constraints (7.40 ns crossing bounds), standing alone"),
    ("tusker_cge_shift_fast.sdc", "fast", "Scan shift mode port constraints (7.40 ns crossing bounds), standing alone"),
    ("tusker_cge_shift_typ.sdc", "typ", "Scan shift mode port constraints (7.40 ns crossing bounds), standing alone"),
    ("tusker_cge_func_slow_8p51.sdc", "slow", "Functional mode port constraints of the 117.5 MHz product (8.51 ns)"),
    ("tusker_cge_func_fast_8p51.sdc", "fast", "Functional mode port constraints of the 117.5 MHz product (8.51 ns)"),
    ("tusker_cge_func_typ_8p51.sdc", "typ", "Functional mode port constraints of the 117.5 MHz product (8.51 ns)"),
    ("tusker_cge_shift_slow_8p51.sdc", "slow", "Scan shift mode port constraints of the 117.5 MHz product (8.51 ns crossing bounds)"),
    ("tusker_cge_shift_fast_8p51.sdc", "fast", "Scan shift mode port constraints of the 117.5 MHz product (8.51 ns crossing bounds)"),
    ("tusker_cge_shift_typ_8p51.sdc", "typ", "Scan shift mode port constraints of the 117.5 MHz product (8.51 ns crossing bounds)"),
    ("place_slices.tcl", "all", "Slice placement script (OpenROAD), which sources slices.tcl from FLOORPLAN_DIR"),
    ("slices.tcl", "all", "Slice columns: register array, bit count, x and first row of each column"),
    ("tusker_cge_slice_sites.csv", "all", "Site of every sliced register in the final layout"),
    ("tusker_cge_spare_cells.csv", "all", "Spare cells and their tie cells: name, cell, x and y in um"),
]
LIST = "CONTENTS.txt"


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views and hold the folder to the list")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--release", required=True, help="release name and commit written at the top")
    args = parser.parse_args()

    folder = Path(args.dir)
    listed = {name for name, _, _ in VIEWS} | {LIST}
    faults = [f"{name} is missing or empty" for name, _, _ in VIEWS
              if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    faults += [f"{path.name} is not in the list" for path in sorted(folder.iterdir()) if path.name not in listed]
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    width = max(len(name) for name, _, _ in VIEWS)
    corners = max(len(corner) for _, corner, _ in VIEWS)
    lines = [f"tusker_cge hand-off views, {args.release}", ""]
    lines.append(f"{'File':{width}}  {'Corner':{corners}}  Content")
    for name, corner, content in VIEWS:
        lines.append(f"{name:{width}}  {corner:{corners}}  {content}")
    (folder / LIST).write_text("\n".join(lines) + "\n")
    print(f"views: {len(VIEWS)} files listed in {folder / LIST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
