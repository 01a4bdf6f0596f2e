#!/usr/bin/env python3
import argparse
import csv
import sys


def read_groups(path):
    with open(path) as table:
        return {row["group"]: row for row in csv.DictReader(table)}


def sdc_warnings(path):
    found = []
    reading = None
    with open(path) as log:
        for line in log:
            if line.startswith("views: reading "):
                reading = line.split(None, 2)[2].strip()
            elif line.startswith("views: read "):
                reading = None
            elif reading and ("WARNING" in line or "ERROR" in line):
                found.append(f"{reading}: {line.strip()}")
    return found


def session_warnings(path, allowed):
    found = []
    with open(path) as log:
        for line in log:
            if ("WARNING" in line or "ERROR" in line) and not any(f" {code}]" in line for code in allowed):
                found.append(f"{path}: {line.strip()}")
    return found


def clock_spread(paths):
    spread = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                words = line.split()
                if line.startswith("handoff:") and "early" in words and "late" in words:
                    corner = words[2]
                    value = float(words[words.index("late") + 1]) - float(words[words.index("early") + 1])
                    spread[corner] = max(spread.get(corner, 0.0), value)
    return spread


def main():
    parser = argparse.ArgumentParser(description="Port group slack of the views as a cell against the block")
    parser.add_argument("--check-dir", required=True, help="folder with block_CORNER.csv and model_CORNER.csv")
    parser.add_argument("--reference", default="block", help="name of the reference tables (NAME_CORNER.csv)")
    parser.add_argument("--candidate", default="model", help="name of the tables held to the reference")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--hold-free", action="append", default=[], help="group whose hold the SDC leaves unchecked")
    parser.add_argument("--latency-free", action="append", default=[],
                        help="group whose setup bound ignores clock latency, which the model folds into its arcs")
    parser.add_argument("--crpr-free", action="append", default=[],
                        help="output group that the block times with a common clock path credit")
    parser.add_argument("--long-port", action="append", default=[],
                        help="input group with long port nets, which the model lumps at its pins")
    parser.add_argument("--long-port-bound", type=float, default=0.0,
                        help="how far a long-port group's model may read below the block, in ns")
    parser.add_argument("--handoff-log", action="append", default=[],
                        help="hand-off session log, read for the early and late reference arrivals")
    parser.add_argument("--log", action="append", default=[], help="model session log, searched for SDC warnings")
    parser.add_argument("--session-log", action="append", default=[], help="session log that may hold no warning")
    parser.add_argument("--allow-warning", action="append", default=[], help="message code that a session log may hold")
    args = parser.parse_args()

    faults = []
    spread = clock_spread(args.handoff_log)
    for log in args.log:
        faults += sdc_warnings(log)
    for log in args.session_log:
        faults += session_warnings(log, args.allow_warning)

    first, second = args.reference[:8], args.candidate[:8]
    print(f"{'corner':6} {'group':10} {'check':5} {first:>8} {second:>8} {'diff':>7}")
    for corner in args.corner:
        block = read_groups(f"{args.check_dir}/{args.reference}_{corner}.csv")
        model = read_groups(f"{args.check_dir}/{args.candidate}_{corner}.csv")
        if set(block) != set(model) or not block:
            faults.append(f"{corner}: {args.reference} and {args.candidate} report different groups")
            continue
        for group in block:
            for check, column in (("setup", "setup_ns"), ("hold", "hold_ns")):
                ours, theirs = block[group][column], model[group][column]
                if check == "hold" and group in args.hold_free:
                    if ours != "none" or theirs != "none":
                        faults.append(f"{corner} {group}: hold is checked ({ours}, {theirs}) though the SDC leaves it free")
                    print(f"{corner:6} {group:10} {check:5} {ours:>8} {theirs:>8} {'free':>7}")
                    continue
                if ours == "none" or theirs == "none":
                    faults.append(f"{corner} {group} {check}: no path ({args.reference} {ours}, {args.candidate} {theirs})")
                    print(f"{corner:6} {group:10} {check:5} {ours:>8} {theirs:>8} {'':>7}")
                    continue
                difference = float(theirs) - float(ours)
                print(f"{corner:6} {group:10} {check:5} {ours:>8} {theirs:>8} {difference:+7.3f}")
                if check == "setup" and group in args.latency_free:
                    if difference < -args.bound:
                        faults.append(f"{corner} {group} {check}: {args.candidate} {theirs} ns below {args.reference} {ours} ns")
                    continue
                if group in args.crpr_free:
                    if corner not in spread:
                        faults.append(f"{corner}: no reference arrivals in the hand-off logs")
                    elif not -spread[corner] - args.bound <= difference <= args.bound:
                        faults.append(f"{corner} {group} {check}: {args.candidate} {theirs} ns against {args.reference} {ours} ns, "
                                      f"outside -{spread[corner]:.3f} - {args.bound} to +{args.bound} ns")
                    continue
                if group in args.long_port:
                    if not -args.long_port_bound <= difference <= args.bound:
                        faults.append(f"{corner} {group} {check}: {args.candidate} {theirs} ns against {args.reference} {ours} ns, "
                                      f"outside -{args.long_port_bound} to +{args.bound} ns")
                    continue
                if abs(difference) > args.bound:
                    faults.append(f"{corner} {group} {check}: {args.candidate} {theirs} ns against {args.reference} {ours} ns, over {args.bound} ns")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"{args.candidate} matches {args.reference} within {args.bound} ns at {', '.join(args.corner)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
