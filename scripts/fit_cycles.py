#!/usr/bin/env python3
import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import fit_program  # noqa: E402

# ISSUE RULES OF FIT_CORE
SOURCES = {
    "ADD": "ab", "SUB": "ab", "MAX": "ab", "MIN": "ab", "AMAX": "ab", "NRM": "ab", "NRM2": "ab",
    "ADDI": "a", "OUT": "ab", "BZ": "a", "BNZ": "a", "BLTZ": "a", "BGEZ": "a",
    "RCP": "b", "MUL": "abc", "SHF": "ac", "MRD": "c", "MAC": "ab", "SEED": "ac",
}
ALU_WRITES = {"ADD", "SUB", "MAX", "MIN", "AMAX", "NRM", "NRM2", "ADDI", "IN"}
BACK_END = {"MUL", "SHF", "MRD", "MAC", "SEED"}
BACK_WRITES = {"MUL", "SHF", "MRD", "SEED"}
CONDITIONAL = {"BZ", "BNZ", "BLTZ", "BGEZ"}
MULTIPLIER_LATENCY = 3
DIVIDER_LATENCY = 27

# ENGINE DELAYS AROUND A REFIT
# A routine starts in the cycle after the event that sets its pending flag (edge_fire, or the END
# of EDGE). After SOLVE the engine registers fit_ready, the sequencer registers geo_req from it
# and the engine registers geo_pending, so REPLACE starts three cycles after the END.
EDGE_START = 1
SOLVE_START = 1
REPLACE_START = 3
GEO_VALID = 1

# PATH CLASSES
# A class is named by the branch labels that its paths take (True) or never take (False).
CLASSES = {
    "INIT": [("init", "", {})],
    "EDGE": [
        ("edge-0", "iteration 0", {"edge_weight": False}),
        ("edge-circle", "later, circle", {"edge_weight": True, "edge_line": False}),
        ("edge-line", "later, line", {"edge_weight": True, "edge_line": True}),
    ],
    "SOLVE": [
        ("solve-circle", "circle", {"solve_line": False, "solve_fail": False}),
        ("solve-line", "line", {"solve_line": True, "solve_fail": False}),
        ("solve-fail", "fail", {"solve_fail": True}),
    ],
    "REPLACE": [
        ("replace-circle", "circle, answer", {"place_line": False, "place_circle_spread": False}),
        ("replace-circle-final", "circle, final pass", {"place_line": False, "place_circle_spread": True}),
        ("replace-line", "line, answer", {"place_line": True, "place_line_spread": False}),
        ("replace-line-final", "line, final pass", {"place_line": True, "place_line_spread": True}),
    ],
    "FINISH": [
        ("finish-circle", "circle", {"finish_done": False, "finish_line": False}),
        ("finish-line", "line", {"finish_done": False, "finish_line": True}),
        ("finish-none", "no fit", {"finish_done": True}),
    ],
}
REFITS = ["refit-circle", "refit-line"]

# LIMITS
# The figures of the Routines and Refit budget sections of doc/fit_engine.rst.
LIMITS = {
    "init": 12,
    "edge-0": 31, "edge-circle": 77, "edge-line": 54,
    "solve-circle": 133, "solve-line": 108, "solve-fail": 106,
    "replace-circle": 73, "replace-circle-final": 47, "replace-line": 52, "replace-line-final": 25,
    "finish-circle": 20, "finish-line": 28, "finish-none": 9,
    "refit-circle": 285, "refit-line": 216,
}

# engine task of a measured run and the routine it runs
TASKS = {"INIT": "INIT", "EDGE": "EDGE", "SOLVE": "SOLVE", "REPLACE": "REPLACE", "FINAL": "REPLACE",
         "FINISH": "FINISH"}


class Walk:
    def __init__(self):
        self.cycle = 1                 # first cycle the next instruction may issue
        self.ready = {}                # register: first cycle it is no longer pending
        self.multiplier_idle = 0
        self.divider_idle = 0
        self.divider_write = None
        self.issues = []               # (address, cycle)
        self.decisions = {}            # branch address: taken
        self.end = None


def hazard(walk, instruction, cycle):
    op = instruction["op"]
    for field in SOURCES.get(op, ""):
        if walk.ready.get(instruction[field], 0) > cycle:
            return True
    if op in ALU_WRITES or op in BACK_WRITES or op == "RCP":
        if walk.ready.get(instruction["d"], 0) > cycle:
            return True
    # The divider's result takes the shared port (divider_done), and an ALU write waits a cycle.
    if op in ALU_WRITES and cycle == walk.divider_write:
        return True
    return op == "RCP" and cycle < walk.divider_idle


def issue(walk, instruction, cycle):
    op = instruction["op"]
    destination = instruction["d"]
    if op in BACK_END:
        walk.multiplier_idle = cycle + MULTIPLIER_LATENCY
        if op in BACK_WRITES and destination != 0:
            walk.ready[destination] = cycle + MULTIPLIER_LATENCY
    if op == "RCP":
        walk.divider_idle = cycle + DIVIDER_LATENCY
        walk.divider_write = cycle + DIVIDER_LATENCY - 1
        if destination != 0:
            walk.ready[destination] = cycle + DIVIDER_LATENCY


def paths(code, entry, decisions=None):
    """Every path from entry to its END, or the single path that decisions {address: taken} picks."""
    work = [(entry, Walk())]
    while work:
        address, walk = work.pop()
        while True:
            instruction = code[address]
            op = instruction["op"]
            if op == "END":
                walk.end = max(walk.cycle, walk.multiplier_idle, walk.divider_idle)
                yield walk
                break

            cycle = walk.cycle
            while hazard(walk, instruction, cycle):
                cycle += 1
            issue(walk, instruction, cycle)
            walk.issues.append((address, cycle))
            walk.cycle = cycle + 1

            if op == "JMP" or op in CONDITIONAL:
                target = instruction["imm"]
                if target <= address:
                    raise ValueError("branch back from %d to %d" % (address, target))
            if op == "JMP":
                address = target
                continue
            if op in CONDITIONAL:
                # a taken branch turns the word fetched behind it into a bubble
                take = decisions is None or decisions.get(address, False)
                if take:
                    taken = copy.deepcopy(walk)
                    taken.decisions[address] = True
                    taken.cycle = cycle + 2
                    work.append((target, taken))
                    if decisions is not None:
                        break
                walk.decisions[address] = False
            address += 1
            if address >= len(code):
                raise ValueError("a path runs past the last word")


def classify(code, routine, walk):
    taken = {code[address]["target"] for address, value in walk.decisions.items() if value}
    found = [key for key, _, rule in CLASSES[routine]
             if all((label in taken) == value for label, value in rule.items())]
    if len(found) != 1:
        raise ValueError("%s path taking %s falls in %d classes" % (
            routine, " ".join(sorted(taken)) or "no branch", len(found)))
    return found[0]


def geo_issue(code, walk):
    for address, cycle in walk.issues:
        instruction = code[address]
        if instruction["op"] == "OUT" and instruction["imm"] == fit_program.OUT_PORT["GEO_D"]:
            return cycle
    raise ValueError("an answering path writes no GEO_D")


def describe(code, walk):
    words = []
    for address, value in sorted(walk.decisions.items()):
        words.append("%d %s %s" % (address, code[address]["target"], "taken" if value else "not taken"))
    return ", ".join(words) or "no branch"


# WALK OF EVERY PATH
def walk_all(code, entries):
    classes = {}
    for routine in fit_program.ROUTINES:
        for walk in paths(code, entries[routine]):
            classes.setdefault(classify(code, routine, walk), []).append(walk)
    for routine in fit_program.ROUTINES:
        for key, _, _ in CLASSES[routine]:
            if key not in classes:
                raise ValueError("no path of class " + key)
    return classes


def refit_share(code, classes, kind):
    edge = max(walk.end for key in ("edge-0", "edge-" + kind) for walk in classes[key])
    solve = max(walk.end for walk in classes["solve-" + kind])
    answer = max(geo_issue(code, walk) for walk in classes["replace-" + kind])
    return EDGE_START + edge + SOLVE_START + solve + REPLACE_START + answer + GEO_VALID


def report(code, entries, limits, show_paths):
    classes = walk_all(code, entries)
    exceeded = 0
    print("%-8s %-19s %-21s %5s %6s %6s %11s" % ("routine", "class", "key", "paths", "worst", "limit",
                                                "most taken"))
    rows = [(routine, name, key) for routine in fit_program.ROUTINES for key, name, _ in CLASSES[routine]]
    rows += [("refit", "circle share", "refit-circle"), ("refit", "line share", "refit-line")]
    for routine, name, key in rows:
        if routine == "refit":
            worst = refit_share(code, classes, key.split("-")[1])
            count = branches = ""
        else:
            walks = sorted(classes[key], key=lambda walk: -walk.end)
            worst = walks[0].end
            count = len(walks)
            branches = max(sum(walk.decisions.values()) for walk in walks)
        limit = limits[key]
        over = worst > limit
        exceeded += over
        print("%-8s %-19s %-21s %5s %6d %6d %11s%s" % (routine, name, key, count, worst, limit, branches,
                                                      "   OVER" if over else ""))
        if show_paths and routine != "refit":
            for walk in walks:
                print("    %4d  %s" % (walk.end, describe(code, walk)))
    if exceeded:
        print("FIT CYCLES FAIL: %d of %d limits exceeded" % (exceeded, len(rows)))
    else:
        print("FIT CYCLES PASS: %d limits met" % len(rows))
    return exceeded


# MEASURED RUNS
def read_log(path):
    runs = []
    events = []
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "FIT_ROUTINE":
            run = {"task": words[1], "start": int(words[2]), "end": int(words[3]), "issues": [],
                   "decisions": {}}
            for word in words[4:]:
                address, _, offset = word.partition(":")
                run["issues"].append((int(address), int(offset.rstrip("T"))))
                run["decisions"][int(address)] = offset.endswith("T")
            runs.append(run)
            events.append((run["start"], "routine", run))
        elif words[0] == "FIT_EDGE":
            events.append((int(words[1]), "edge", {"found": words[2] == "1", "last": words[3] == "1"}))
        elif words[0] == "FIT_GEO":
            events.append((int(words[1]), "geo", None))
    return runs, sorted(events, key=lambda event: event[0])


def compare_routine(code, entries, run, path):
    routine = TASKS[run["task"]]
    walk = next(paths(code, entries[routine], run["decisions"]))
    key = classify(code, routine, walk)
    run["walk"] = walk
    run["key"] = key
    length = run["end"] - run["start"]
    agrees = walk.issues == run["issues"] and walk.end == length and (run["task"] == "FINAL") == key.endswith("-final")
    if not agrees:
        print("MISMATCH %s: %s from cycle %d, measured %d, walk %d cycles" % (
            path, run["task"], run["start"], length, walk.end))
        for measured, walked in zip(run["issues"], walk.issues):
            if measured != walked:
                print("    first difference: measured %d at %d, walk %d at %d" % (*measured, *walked))
                break
    return key, agrees, length


def compare_refits(code, events, path):
    # the last edge of an iteration, its EDGE if found, SOLVE, then REPLACE up to geo_valid
    found = []
    for index, (cycle, kind, data) in enumerate(events):
        if kind != "edge" or not data["last"]:
            continue
        routines = [event[2] for event in events[index + 1:] if event[1] == "routine"]
        tasks = ["EDGE", "SOLVE", "REPLACE"] if data["found"] else ["SOLVE", "REPLACE"]
        if [run["task"] for run in routines[:len(tasks)]] != tasks:
            continue
        runs = dict(zip(tasks, routines))
        replace = runs["REPLACE"]
        geo = [event[0] for event in events if event[1] == "geo" and replace["start"] < event[0] <= replace["end"] + 1]
        if not geo:
            continue
        predicted = runs["SOLVE"]["walk"].end + REPLACE_START + geo_issue(code, replace["walk"]) + GEO_VALID
        if data["found"]:
            predicted += EDGE_START + runs["EDGE"]["walk"].end + SOLVE_START
        else:
            predicted += SOLVE_START
        length = geo[0] - cycle
        if predicted != length:
            print("MISMATCH %s: refit from cycle %d, measured %d, walk %d cycles" % (path, cycle, length, predicted))
        found.append(("refit-" + runs["SOLVE"]["key"].split("-")[1], predicted == length, length))
    return found


def table_matches(code, path):
    words = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*9'd(\d+): instruction = 49'h([0-9a-f]+);", line)
        if match:
            words[int(match.group(1))] = int(match.group(2), 16)
    return words == {address: fit_program.encode(instruction) for address, instruction in enumerate(code)}


def compare(code, entries, logs):
    # the simulation ran the generated table, which must hold the program that is walked
    table = Path(__file__).resolve().parents[1] / "rtl" / "fit_microcode.sv"
    if not table_matches(code, table):
        print("MISMATCH %s differs from the program of model/fit_program.py" % table)
        return 1
    rows = {}
    for path in logs:
        runs, events = read_log(path)
        if not runs:
            print("MISMATCH %s: no routine run in the log" % path)
            rows.setdefault("none", [1, 0, 0])
        results = [compare_routine(code, entries, run, path) for run in runs]
        results += compare_refits(code, events, path)
        for key, agrees, length in results:
            row = rows.setdefault(key, [0, 0, 0])
            row[0] += 1
            row[1] += agrees
            row[2] = max(row[2], length)

    walked = walk_all(code, entries)
    print("%-21s %6s %8s %9s %6s" % ("key", "runs", "matched", "largest", "walk"))
    order = [key for routine in fit_program.ROUTINES for key, _, _ in CLASSES[routine]] + REFITS
    for key in order:
        worst = refit_share(code, walked, key.split("-")[1]) if key in REFITS else max(walk.end for walk in walked[key])
        runs, matched, largest = rows.get(key, [0, 0, 0])
        print("%-21s %6d %8d %9s %6d" % (key, runs, matched, largest if runs else "-", worst))
    measured = sum(row[0] for row in rows.values())
    matched = sum(row[1] for row in rows.values())
    print("%d passed, %d failed" % (matched, measured - matched))
    return measured - matched


def main():
    parser = argparse.ArgumentParser(
        description="Cycles from start to END of every path through the fit engine's routines, walked on "
                    "the program of model/fit_program.py with the issue rules of rtl/fit_core.sv.")
    parser.add_argument("--limit", action="append", default=[], metavar="KEY=CYCLES",
                        help="replace one limit of the table, for example solve-circle=132")
    parser.add_argument("--paths", action="store_true", help="list every path with its branch outcomes")
    parser.add_argument("--compare", nargs="+", metavar="LOG",
                        help="compare the routine runs that tests/bench/fit_cycles_monitor.sv printed with the walk")
    args = parser.parse_args()

    code, entries, _ = fit_program.build()
    if args.compare:
        return 1 if compare(code, entries, args.compare) else 0

    limits = dict(LIMITS)
    for item in args.limit:
        key, _, value = item.partition("=")
        if key not in limits or not value.isdigit():
            parser.error("bad limit %s; the keys are %s" % (item, " ".join(limits)))
        limits[key] = int(value)
    return 1 if report(code, entries, limits, args.paths) else 0


if __name__ == "__main__":
    sys.exit(main())
