#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "views"))
import contents  # noqa: E402

# Files that the ECO releases add to the hand-off folder
ADDED = [
    ("tusker_cge_spare_cells.csv", "all", "Spare cells for metal-only changes, FIXED with their inputs on "
                                          "tie cells: name, cell, location in um, and the use of "
                                          "those that release 1.2 takes"),
]


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views of an ECO release")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--release", required=True, help="release name and commit written at the top")
    args = parser.parse_args()
    contents.VIEWS.extend(ADDED)
    sys.argv = [sys.argv[0], "--dir", args.dir, "--release", args.release]
    return contents.main()


if __name__ == "__main__":
    sys.exit(main())
