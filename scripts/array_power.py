#!/usr/bin/env python3
"""Array power counted from each SRAM's accesses in the window of a sign-off power run."""
import argparse
import json
import re
import shlex
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
ARRAYS = 8
# Pin order of the simulation's ARRAY_PIN lines, with the pin that their Liberty conditions name
PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM",
        "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"]
PORT_ENABLE = {pin: ("A_BIST_MEN" if pin.startswith("A_BIST") else "A_MEN") for pin in PINS}
CLOCK_PINS = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
GROUPS = ["arrays (counted)", "flip-flops", "clock gates", "clock tree buffers", "other buffers and inverters", "logic"]


class CountError(Exception):
    pass


# SIGN-OFF RUN
def signoff_run(folder):
    command_file = folder / "activity" / "run.log.cmd"
    report_file = folder / "report.json"
    table_file = folder / "power" / "instances.tsv"
    for path in (command_file, report_file, table_file):
        if not path.is_file():
            raise CountError(f"missing {path}")
    words = shlex.split(command_file.read_text())
    window = {"from": 0.0, "to": None}
    plusargs = []
    for word in words:
        match = re.fullmatch(r"\+so_(from|to)_ns=([0-9.eE+-]+)", word)
        if match:
            window[match.group(1)] = float(match.group(2))
        elif word.startswith("+") and not word.startswith(("+so_", "+verilator+")):
            plusargs.append(word)
    if window["to"] is None:
        raise CountError(f"{command_file}: the workload run has no +so_to_ns, so the power window is not known")
    if not any(word.startswith("+test=") for word in plusargs) or not any(word.startswith("+period_ns=") for word in plusargs):
        raise CountError(f"{command_file}: no +test= or +period_ns= in the workload run")
    figures = json.loads(report_file.read_text()).get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise CountError(f"{report_file}: no figure {name}")
    return window, plusargs, figures, table_file


def window_command(args):
    window, plusargs, _, _ = signoff_run(Path(args.signoff))
    lines = plusargs + [f"+window_from_ns={window['from']}", f"+window_to_ns={window['to']}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"window {window['from']} to {window['to']} ns, run {' '.join(plusargs)}")


# LIBERTY
def liberty_energies(path):
    """Internal energy in pJ of each input pin's groups: a list of (condition, rise, fall)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if f"cell ({MACRO})" not in text and f"cell({MACRO})" not in text:
        raise CountError(f"{path}: no cell {MACRO}")
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]+)"', Path(path).read_text())
    if not unit or not unit.group(1).startswith("1e-12 * J/toggle"):
        raise CountError(f"{path}: the internal power unit is not 1e-12 J a toggle")
    energies = {}
    for match in re.finditer(r"\bpin\s*\(\s*([A-Z_]+)(\[[0-9:]+\])?\s*\)\s*\{", text):
        name = match.group(1)
        body = balanced(text, match.end() - 1)
        groups = []
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            group = balanced(body, power.end() - 1)
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)', group)
            fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)', group)
            if not rise or not fall:
                raise CountError(f"{path}: pin {name} has an internal power group that is not a scalar rise and fall")
            groups.append((when.group(1).strip() if when else "", float(rise.group(1)), float(fall.group(1))))
        if groups:
            energies[name] = groups
    for name in list(CLOCK_PINS) + PINS:
        if name not in energies:
            raise CountError(f"{path}: no internal power for pin {name}")
    return energies


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CountError("unbalanced braces in the Liberty file")


def holds(condition, values):
    """Evaluates a Liberty condition of pin names, !, &, | and parentheses."""
    if not condition:
        return True
    tokens = re.findall(r"[A-Z_]+|[!&|()]|\S", condition)
    python = []
    for token in tokens:
        if token in values:
            python.append(str(bool(values[token])))
        elif token in {"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")"}:
            python.append({"!": " not ", "&": " and ", "|": " or "}.get(token, token))
        else:
            raise CountError(f"condition '{condition}' names {token}, which the count does not give")
    return eval("".join(python), {"__builtins__": {}})


# SIMULATION COUNTS
def simulation_counts(path):
    arrays = {}
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "FIGURE" and len(words) == 3:
            figures[words[1]] = float(words[2])
        if not words[0].startswith("ARRAY_"):
            continue
        try:
            instance = re.sub(r"\.u_array_activity$", "", words[1])
            entry = arrays.setdefault(instance, {"clocks": {}, "pins": {}})
            if words[0] == "ARRAY_WINDOW" and len(words) == 5:
                entry["window"] = tuple(float(word) for word in words[2:5])
            elif words[0] == "ARRAY_CLOCK" and len(words) == 11:
                entry["clocks"][words[2]] = [int(word) for word in words[3:]]
            elif words[0] == "ARRAY_UNKNOWN" and len(words) == 3:
                entry["unknown"] = int(words[2])
            elif words[0] == "ARRAY_PIN" and len(words) == 7:
                entry["pins"][PINS[int(words[2])]] = [int(word) for word in words[3:]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CountError(f"{path}: can't read the line '{line}'")
    if len(arrays) != ARRAYS:
        raise CountError(f"{path}: {len(arrays)} arrays counted, not {ARRAYS}")
    for instance, entry in arrays.items():
        if "window" not in entry or "unknown" not in entry or set(entry["clocks"]) != set(CLOCK_PINS) or set(entry["pins"]) != set(PINS):
            raise CountError(f"{path}: the count of {instance} is incomplete")
        if entry["unknown"]:
            raise CountError(f"{path}: {instance} has {entry['unknown']} clock edges with an unknown access pin")
    return arrays, figures


def array_energy(entry, energies):
    """Energy in pJ of one array in the window, by access kind and in all."""
    kinds = {"write": 0.0, "read": 0.0, "idle": 0.0, "inputs": 0.0}
    edges = {(clock, kind): 0 for clock in CLOCK_PINS for kind in ("write", "read", "idle")}
    for clock, pins in CLOCK_PINS.items():
        for state, count in enumerate(entry["clocks"][clock]):
            values = {pins[0]: state >> 2 & 1, pins[1]: state >> 1 & 1, pins[2]: state & 1}
            matching = [group for group in energies[clock] if holds(group[0], values)]
            if len(matching) != 1:
                raise CountError(f"{clock} state {values}: {len(matching)} Liberty conditions hold, not one")
            _, rise, fall = matching[0]
            kind = "write" if values[pins[0]] and values[pins[1]] else "read" if values[pins[0]] and values[pins[2]] else "idle"
            kinds[kind] += count * (rise + fall)
            edges[clock, kind] += count
    for pin, counts in entry["pins"].items():
        enable_pin = PORT_ENABLE[pin]
        for index, count in enumerate(counts):
            enabled = index >= 2
            matching = [group for group in energies[pin] if holds(group[0], {enable_pin: enabled})]
            if len(matching) != 1:
                raise CountError(f"{pin} with {enable_pin}={int(enabled)}: {len(matching)} Liberty conditions hold, not one")
            _, rise, fall = matching[0]
            kinds["inputs"] += count * (fall if index % 2 else rise)
    return kinds, edges


# INSTANCE TABLE
def group_of(instance, cell):
    base = cell.removeprefix("sg13g2_")
    if cell == MACRO:
        return "arrays (counted)"
    if re.match(r"(s?df|dl[hl]|sdf)", base):
        return "flip-flops"
    if "slgcp" in base or "lgcp" in base:
        return "clock gates"
    if re.match(r"(buf|inv|dly)", base):
        return "clock tree buffers" if instance.startswith(("clkbuf", "clkload", "clkinv")) else "other buffers and inverters"
    return "logic"


def instance_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CountError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], *(float(field) * 1000.0 for field in fields[2:6])))
        except (ValueError, IndexError):
            raise CountError(f"{path}: can't read the line '{line}'")
    return rows


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top level"


# PRICE
def price_command(args):
    folder = Path(args.signoff)
    window, plusargs, figures, table_file = signoff_run(folder)
    energies = liberty_energies(args.liberty)
    arrays, simulation_figures = simulation_counts(args.log)

    for instance, entry in arrays.items():
        start, end, _ = entry["window"]
        if abs(start - window["from"]) > 1e-3 or abs(end - window["to"]) > 1e-3:
            raise CountError(f"{instance} counted {start} to {end} ns, not sign-off's window {window['from']} to {window['to']} ns")
        if entry["window"][2] < window["to"]:
            raise CountError(f"the simulation ended at {entry['window'][2]} ns, before the window's end")
    # Each bound of the window is a figure of the bench, such as the start of the memory test, so the
    # simulation must give that figure at the same time as the sign-off run.
    times = [value for name, value in simulation_figures.items() if name.endswith("_ns")]
    for bound in (window["from"], window["to"]):
        if bound and not any(abs(bound - value) < 1e-3 for value in times):
            raise CountError(f"the window's bound {bound} ns is none of the simulation's figures {times}")
    length = window["to"] - window["from"]
    if abs(length - figures["workload_ns"]) > 1e-3:
        raise CountError(f"the window is {length} ns long, sign-off's workload {figures['workload_ns']} ns")

    rows = instance_table(table_file)
    macro_rows = [row for row in rows if row[1] == MACRO]
    if len(macro_rows) != ARRAYS:
        raise CountError(f"{table_file}: {len(macro_rows)} arrays, not {ARRAYS}")
    signoff_arrays_internal = sum(row[2] for row in macro_rows)
    signoff_arrays_total = sum(row[5] for row in macro_rows)
    table_total = sum(row[5] for row in rows)
    if abs(table_total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise CountError(f"{table_file} adds up to {table_total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")

    counted = {"write": 0.0, "read": 0.0, "idle": 0.0, "inputs": 0.0}
    edges = {(clock, kind): 0 for clock in CLOCK_PINS for kind in ("write", "read", "idle")}
    per_array = []
    for instance in sorted(arrays):
        kinds, array_edges = array_energy(arrays[instance], energies)
        for kind in counted:
            counted[kind] += kinds[kind]
        for kind in edges:
            edges[kind] += array_edges[kind]
        per_array.append((instance, array_edges, sum(kinds.values()) / length))
    counted_mw = sum(counted.values()) / length
    block_mw = figures["power_mw"] - signoff_arrays_internal + counted_mw

    groups = {group: 0.0 for group in GROUPS}
    units = {}
    cells = {group: 0 for group in GROUPS}
    for instance, cell, internal, switching, leakage, total in rows:
        group = group_of(instance, cell)
        if group == "arrays (counted)":
            total = total - internal
        groups[group] += total
        if total or cell != MACRO and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
            cells[group] += 1
        unit = "clock tree" if group == "clock tree buffers" else group if group == "arrays (counted)" else unit_of(instance)
        units[unit] = units.get(unit, 0.0) + total
    groups["arrays (counted)"] += counted_mw
    units["arrays (counted)"] += counted_mw
    edge_lines = []
    for clock in CLOCK_PINS:
        clocks = sum(edges[clock, kind] for kind in ("write", "read", "idle")) / ARRAYS
        shares = ", ".join(f"{kind}s {edges[clock, kind] / ARRAYS / clocks:.4f}" if clocks else f"{kind}s 0"
                           for kind in ("write", "read", "idle"))
        edge_lines.append(f"{clock} edges an array: {clocks:.0f}; {shares}")

    lines = [
        f"sign-off run {folder}: {figures['power_mw']:.3f} mW over {length:.1f} ns ({' '.join(plusargs)})",
        f"array internal power in sign-off: {signoff_arrays_internal:.3f} mW ({signoff_arrays_total:.3f} mW with switching and leakage)",
        f"counted array power: {counted_mw:.3f} mW (writes {counted['write'] / length:.3f}, reads {counted['read'] / length:.3f}, "
        f"idle clocks {counted['idle'] / length:.3f}, input transitions {counted['inputs'] / length:.3f})",
        *edge_lines,
        f"block power counted: {block_mw:.3f} mW (sign-off {figures['power_mw']:.3f} mW)",
        "",
        "array                                writes     reads      idle    counted mW",
    ]
    for instance, array_edges, power in per_array:
        counts = [sum(array_edges[clock, kind] for clock in CLOCK_PINS) for kind in ("write", "read", "idle")]
        lines.append(f"{instance:<34} {counts[0]:>8} {counts[1]:>9} {counts[2]:>9} {power:>12.3f}")
    lines += ["", "group                              cells        mW"]
    for group in GROUPS:
        lines.append(f"{group:<32} {cells[group]:>7} {groups[group]:>9.3f}")
    lines.append(f"{'total':<32} {sum(cells.values()):>7} {sum(groups.values()):>9.3f}")
    lines += ["", "unit                                  mW"]
    for unit in sorted(units, key=lambda name: -units[name]):
        lines.append(f"{unit:<32} {units[unit]:>9.3f}")
    lines.append(f"ARRAY POWER COUNTED {block_mw:.3f} mW (sign-off {figures['power_mw']:.3f} mW)")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="the workload run and window of a sign-off power run, as plusargs")
    window.add_argument("--signoff", required=True, help="the sign-off run's folder")
    window.add_argument("--out", required=True)
    price = commands.add_parser("price", help="price the counts and give the block figure")
    price.add_argument("--signoff", required=True)
    price.add_argument("--log", required=True, help="simulation log with the ARRAY_ lines")
    price.add_argument("--liberty", required=True, help="the array's typical Liberty")
    price.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        (window_command if args.command == "window" else price_command)(args)
    except CountError as error:
        print(f"ARRAY POWER FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
