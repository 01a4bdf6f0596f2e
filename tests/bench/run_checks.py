#!/usr/bin/env python3
import argparse
import json
import subprocess
import tomllib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Run every run of the main bench with checkers bound into the design, through the "
                    "sign-off command's bench check. Prints one line for each run and ends in 'N passed, N failed'.")
    parser.add_argument("--check", action="append", default=[], metavar="FILE",
                        help="a checker file with its bind statements, added to the bench's files")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="a design file and the copy that stands in for it")
    parser.add_argument("--unit", metavar="MODULE",
                        help="judge this module of the design as dut, with --bench in place of the main bench")
    parser.add_argument("--bench", metavar="FILE",
                        help="the unit's bench, or another bench of the whole design, whose module has the file's name")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="a run of the unit's bench, or of the main bench in place of its own runs")
    parser.add_argument("--seeds", type=int, default=0, metavar="N",
                        help="repeat each run with +seed=S and a random start from seed S, for S = 1 to N")
    parser.add_argument("--limits", default="signoff/tusker_cge-f135.limits.toml")
    parser.add_argument("--common", default="signoff/common.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="a folder under the project's root")
    parser.add_argument("--netlists", action="store_true",
                        help="run on the synthesized and final netlists (the sign-off command's gatesim check)")
    parser.add_argument("--config", default="signoff/tusker_cge-f135.toml",
                        help="the configuration whose [files] name the netlists")
    parser.add_argument("-j", type=int, default=3, help="runs at once")
    args = parser.parse_args()

    # DESIGN AND CONFIGURATION
    design = json.loads(Path(args.design).read_text())
    for replacement in args.replace:
        original, _, copy = replacement.partition("=")
        if original not in design["files"] or not Path(copy).is_file():
            print(f"run checks: cannot put {copy} in place of {original}")
            return 1
        design["files"] = [copy if name == original else name for name in design["files"]]

    # A unit keeps the design's files and its first clock, and has no second reset.
    if args.unit:
        if not args.bench or not Path(args.bench).is_file():
            print("run checks: a unit needs its --bench")
            return 1
        design["top"] = args.unit
        design["clocks"] = design["clocks"][:1]
        design["more_resets"] = []
        design["bench"] = {"top": Path(args.bench).stem, "files": [args.bench], "inc": ["tb"], "data": [],
                           "seconds": 30, "plusargs": args.plusargs or ["+test=unit"]}

    elif args.bench:
        if not Path(args.bench).is_file():
            print(f"run checks: no bench {args.bench}")
            return 1
        design["bench"]["top"] = Path(args.bench).stem
        design["bench"]["files"] = [args.bench]

    if args.plusargs and not args.unit:
        design["bench"]["plusargs"] = args.plusargs
    if args.seeds:
        runs = []
        for plusargs in design["bench"]["plusargs"]:
            base = " ".join(word for word in plusargs.split()
                            if not word.startswith(("+seed=", "+verilator+seed+", "+verilator+rand+reset+")))
            runs += [f"{base} +seed={seed} +verilator+rand+reset+2 +verilator+seed+{seed}"
                     for seed in range(1, args.seeds + 1)]
        design["bench"]["plusargs"] = runs

    for check in args.check:
        if not Path(check).is_file():
            print(f"run checks: no checker {check}")
            return 1
        design["bench"]["files"].append(check)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = out / "checks.toml"
    text = (f'include = ["{args.limits}", "{args.common}"]\n'
            f'design = "{out / "design.json"}"\n'
            f'name = "{Path(args.limits).name.removesuffix(".limits.toml")}-checks"\n')
    if args.netlists:
        files = tomllib.loads(Path(args.config).read_text()).get("files", {})
        if not all(Path(files.get(key, "")).is_file() for key in ("synth", "def")):
            print(f"run checks: the netlists that {args.config} names are not built")
            return 1
        text += "\n[files]\n" + "".join(f'{key} = "{value}"\n' for key, value in files.items())
    config.write_text(text)
    check = "gatesim" if args.netlists else "bench"

    # SIGN-OFF BENCH CHECK
    run = out / "run"
    command = ["signoff", "run", str(config), "--only", check, "-j", str(args.j), "--out", str(run)]
    print(" ".join(command))
    with open(out / "signoff.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    report = run / "report.json"
    if not report.is_file():
        print(f"run checks: no report; see {out / 'signoff.log'}")
        return 1
    items = json.loads(report.read_text())["checks"].get(check, {}).get("items", [])

    # ONE LINE FOR EACH RUN
    # Runs are named run/..., or synth/... and final/... on the netlists.
    passed = 0
    failed = 0
    for item in items:
        prefix, _, name = item["name"].partition("/")
        is_run = prefix in ("run", "synth", "final") and name.startswith("test=")
        if is_run and item["status"] == "pass":
            passed += 1
            print(f"PASS  {item['name'] if args.netlists else name}")
        elif is_run:
            failed += 1
            log = run / "bench" / f"run.{name}.log"
            errors = [text for text in log.read_text(errors="replace").splitlines()
                      if "%Error" in text or "BENCH FAIL" in text] if log.is_file() else []
            print(f"{item['status'].upper():5} {item['name'] if args.netlists else name}: {errors[0] if errors else item['text']}")
        elif item["status"] != "pass":
            failed += 1
            print(f"{item['status'].upper():5} {item['name']}: {item['text']}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
