#!/usr/bin/env python3
"""Write a file list for each extra bench and design, and one line for each run."""
import argparse
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off file with the [[extra_bench]] and [[macro]] tables")
    parser.add_argument("--cells", nargs="+", required=True, help="standard cell models")
    parser.add_argument("--design", nargs="+", action="append", required=True, metavar=("NAME", "FILE"),
                        help="a design's name and its files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    benches = config.get("extra_bench", [])
    macro_models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    if not benches or not macro_models:
        print(f"extra benches: no [[extra_bench]] or [[macro]] model in {args.config}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for design in args.design:
        name, files = design[0], design[1:]
        if not files:
            print(f"extra benches: design {name} has no files")
            return 1
        for bench in benches:
            top = bench["top"]
            file_list = out / f"{name}-{top}.f"
            includes = [f"+incdir+{folder}" for folder in bench.get("inc", [])]
            file_list.write_text("\n".join(macro_models + args.cells + files + bench["files"] + includes) + "\n")
            for plusargs in bench["plusargs"]:
                test = re.search(r"\+test=(\S+)", plusargs)
                if not test:
                    print(f"extra benches: a run of {top} has no +test=: {plusargs}")
                    return 1
                lines.append(f"{name} {name}-{top.removeprefix('tusker_cge_')}-{test.group(1)} {file_list} {top} {plusargs}")

    (out / "runs.txt").write_text("\n".join(lines) + "\n")
    print(f"{out / 'runs.txt'}: {len(lines)} runs of {len(benches)} benches on {len(args.design)} designs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
