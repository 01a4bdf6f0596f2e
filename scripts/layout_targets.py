#!/usr/bin/env python3
"""The layout's targets of the release plan that sign-off does not judge: counted power in the
grade's, the 117.5 MHz product's and the memory test's power runs, sign-off's clock skew, the
placement's timing on its trial tree, and how many cells the repairs after the clock tree change.

Each figure is read from the reports that make signoff writes; a missing report, line or figure
fails the check."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stage_changes  # noqa: E402

COUNTED = re.compile(r"^ARRAY POWER COUNTED ([0-9.]+) mW", re.M)
# The placement's setup on its trial tree once its repair has sized cells: the last figure of the
# trial tree's log
TRIAL = re.compile(r"^trial tree: setup (-?[0-9.]+) ns after (?:repair|sizing up)$", re.M)
# The stages after the clock tree whose setup and slew repairs are to change few cells; hold
# buffers are counted on their own, and of the power recovery only the cells that it sized up or to
# the same width and the buffers that it added, not those that it sized down.
AFTER_TREE = ["clock tree and repair after it", "global route repair", "repair on extracted wires",
              "routed repair"]
RECOVERY = "power recovery"


def fail(message):
    print(f"FAIL  {message}")
    return 1


def read(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"layout_targets.py: missing {path}")
    return path.read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout build folder, such as build/layout")
    parser.add_argument("--power", nargs=3, metavar=("GRADE", "PRODUCT", "MBIST"), required=True,
                        help="array_power.txt of the grade's, the product's and the memory test's runs")
    parser.add_argument("--power-limits", nargs=3, type=float, metavar="MW", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the grade's sign-off run")
    parser.add_argument("--skew-limit", type=float, required=True, help="ns")
    parser.add_argument("--period", type=float, required=True, help="the grade's clock period, ns")
    parser.add_argument("--trial-share", type=float, default=0.05,
                        help="share of the period that the trial tree's setup may miss by")
    parser.add_argument("--changed-limit", type=int, required=True,
                        help="most cells resized or buffers inserted by the repairs after the tree")
    args = parser.parse_args()

    failed = 0
    for name, path, limit in zip(("7.40 ns run", "8.51 ns run", "memory test"), args.power, args.power_limits):
        found = COUNTED.findall(read(path))
        if len(found) != 1:
            raise SystemExit(f"layout_targets.py: {path} holds {len(found)} counted power lines, expected 1")
        power = float(found[0])
        if power <= limit:
            print(f"PASS  counted power, {name}: {power:.3f} mW (at most {limit:.3f})")
        else:
            failed += fail(f"counted power, {name}: {power:.3f} mW (at most {limit:.3f})")

    report = json.loads(read(args.signoff))
    skew = report.get("figures", {}).get("clock_skew_ns")
    if not isinstance(skew, (int, float)):
        raise SystemExit(f"layout_targets.py: no clock_skew_ns figure in {args.signoff}")
    if skew <= args.skew_limit:
        print(f"PASS  sign-off clock skew: {skew:.4f} ns (at most {args.skew_limit:.3f})")
    else:
        failed += fail(f"sign-off clock skew: {skew:.4f} ns (at most {args.skew_limit:.3f})")

    layout = Path(args.layout)
    trial_log = stage_changes.logs_dir(layout, "run") / "3_5_trial_tree.log"
    found = TRIAL.findall(read(trial_log))
    if not found:
        raise SystemExit(f"layout_targets.py: {trial_log} holds no trial tree setup line after its repair")
    trial = float(found[-1])
    floor = -args.trial_share * args.period
    if trial >= floor:
        print(f"PASS  placement on its trial tree after its repair: setup {trial:+.3f} ns (at least {floor:+.3f})")
    else:
        failed += fail(f"placement on its trial tree after its repair: setup {trial:+.3f} ns (at least {floor:+.3f})")

    rows = stage_changes.stage_rows(layout)
    missing = [label for label in AFTER_TREE + [RECOVERY] if label not in rows]
    if missing:
        raise SystemExit(f"layout_targets.py: no stage rows {missing} in {layout}")
    parts = [f"{label} {rows[label]['resized']}+{rows[label]['buffers in']}" for label in AFTER_TREE]
    changed = sum(rows[label]["resized"] + rows[label]["buffers in"] for label in AFTER_TREE)
    _, up, same = rows[RECOVERY]["sizes"]
    parts.append(f"{RECOVERY} {up + same}+{rows[RECOVERY]['buffers in']}")
    changed += up + same + rows[RECOVERY]["buffers in"]
    text = f"cells changed after the tree: {changed} ({', '.join(parts)}; at most {args.changed_limit})"
    if changed <= args.changed_limit:
        print(f"PASS  {text}")
    else:
        failed += fail(text)

    print(f"layout targets: {6 - failed} of 6 met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
