#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REGISTER = "sg13g2_dfrbp_1"
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
CLOCK_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                  "set_clock_groups", "set_case_analysis"}


class Fault(Exception):
    pass


# LEF PINS
def read_pins(lef, block):
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(block)}\s*$(.*?)^END {re.escape(block)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"{lef}: no macro {block}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction:
            raise Fault(f"{lef}: pin {name} has no direction")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL")
    if not pins:
        raise Fault(f"{lef}: macro {block} has no pins")
    return pins


# SDC WORDS
def words(line):
    found = []
    word = ""
    depth = 0
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise Fault(f"unbalanced braces in: {line}")
    if word:
        found.append(word)
    return found


def commands(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, words(line)


def expand(query, pins):
    """Block pins named by a [get_ports ...] or [all_outputs] word, or None for another word."""
    inner = words(query[1:-1]) if query.startswith("[") else None
    if not inner:
        return None
    if inner == ["all_outputs"]:
        return sorted(name for name, (direction, _) in pins.items() if direction == "OUTPUT")
    if inner[0] != "get_ports" or len(inner) != 2:
        return None
    names = []
    for pattern in words(inner[1].strip("{}")):
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        matched = [name for name in pins if expression.match(name)]
        if not matched:
            raise Fault(f"get_ports {pattern} matches no pin of the LEF")
        names += matched
    return names


def flat(name):
    return re.sub(r"[\[\]]", "_", name).rstrip("_")


# HAND-OFF SDC
def read_budgets(path, pins, wrapper_ports):
    """Commands kept as they are, and per port: clock, delays, driver and load."""
    kept = []
    delays = {}
    clocks = {}
    driver = None
    load = None
    reset_bounds = []
    clock_ports = set()
    for number, command in commands(path):
        where = f"{path}:{number}"
        name = command[0]
        targets = [expand(word, pins) for word in command]
        ports = [port for group in targets if group for port in group]
        if name in CLOCK_COMMANDS or (name in ("set_max_delay", "set_false_path") and not ports):
            if any(port not in wrapper_ports for port in ports):
                raise Fault(f"{where}: {name} names block pins that the wrapper does not bring out")
            if name == "create_clock":
                if len(ports) != 1:
                    raise Fault(f"{where}: create_clock must name one port")
                clock_ports.update(ports)
                command = command[:-1] + [f"[get_ports {{{ports[0]} soc_{ports[0]}}}]"]
            kept.append(" ".join(command))
        elif name == "set_driving_cell":
            options = dict(zip(command[1:-1:2], command[2:-1:2]))
            cell = (options.get("-lib_cell"), options.get("-pin"))
            if driver not in (None, cell) or None in cell:
                raise Fault(f"{where}: the hand-off SDC names more than one driver ({driver}, {cell})")
            driver = cell
            outside = [port for port in ports if port in wrapper_ports]
            if outside:
                options_text = " ".join(command[1:-1])
                kept.append(f"set_driving_cell {options_text} [get_ports {{{' '.join(outside)}}}]")
        elif name == "set_load":
            load = command[1]
            if not ports:
                raise Fault(f"{where}: set_load names no output")
        elif name in ("set_input_delay", "set_output_delay"):
            options = command[1:-2]
            if "-add_delay" in options or "-clock" not in options:
                raise Fault(f"{where}: {name} with -add_delay or without -clock needs a second register")
            clock = options[options.index("-clock") + 1]
            side = "max" if "-max" in options else "min" if "-min" in options else None
            if side is None:
                raise Fault(f"{where}: {name} needs -max or -min")
            for port in ports:
                if clocks.setdefault(port, clock) != clock:
                    raise Fault(f"{where}: {port} is timed against two clocks")
                delays.setdefault(port, {})[side] = float(command[-2])
        elif name == "set_max_transition" and command[-1] == "[current_design]":
            # a design rule, which holds for the wrapper as for the block
            kept.append(" ".join(command))
        elif name in ("set_max_delay", "set_false_path") and "-from" in command:
            sources = expand(command[command.index("-from") + 1], pins)
            if not sources or len([group for group in targets if group]) != 1:
                raise Fault(f"{where}: {name} must name block pins after -from alone")
            reset_bounds.append((command[:command.index("-from")], sources))
        else:
            raise Fault(f"{where}: {name} is not translated onto the wrapper")
    if driver is None or load is None:
        raise Fault(f"{path}: no set_driving_cell or set_load")
    if not clock_ports:
        raise Fault(f"{path}: no create_clock on a port")
    return kept, delays, clocks, driver, load, reset_bounds, clock_ports


# WRAPPER NETLIST
def write_netlist(path, block, top, pins, wrapper_ports, clock_ports, clocks, driver):
    cell, output = driver
    ports = wrapper_ports + [f"soc_{port}" for port in sorted(clock_ports)]
    lines = [f"module {top} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in ports]
    lines.append("")
    connections = []
    body = [f"  {TIE_HIGH[0]} tie_high (.{TIE_HIGH[1]}(reset_off));"]

    # An unloaded copy of the driver gives its delay at no load, which the budgets include.
    first_clock = f"soc_{sorted(clock_ports)[0]}"
    body.append(f"  {REGISTER} reference_launch (.CLK({first_clock}), .D(reference_next), .RESET_B(reset_off), "
                f".Q(reference_q), .Q_N(reference_next));")
    body.append(f"  {cell} reference_driver (.A(reference_q), .{output}(reference_open));")
    for name, (direction, use) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if name in wrapper_ports:
            connections.append(f".{name}({name})")
            continue
        net = flat(name)
        if direction == "INPUT":
            clock = f"soc_{clocks[name]}"
            body.append(f"  {REGISTER} launch_{net} (.CLK({clock}), .D(launch_{net}_next), .RESET_B(reset_off), "
                        f".Q(launch_{net}_q), .Q_N(launch_{net}_next));")
            body.append(f"  {cell} drive_{net} (.A(launch_{net}_q), .{output}(block_{net}));")
        else:
            body.append(f"  {REGISTER} capture_{net} (.CLK(soc_{clocks[name]}), .D(block_{net}), "
                        f".RESET_B(reset_off));")
        connections.append(f".{name}(block_{net})")
    wires = sorted({net for line in body for net in re.findall(r"\((\w+)\)", line)} - set(ports))
    lines += [f"  wire {net};" for net in wires]
    lines.append("")
    lines += body
    lines.append("")
    lines.append(f"  {block} u_block (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# WRAPPER CONSTRAINTS AND BUDGETS
def write_constraints(sdc_path, budget_path, source, pins, kept, delays, clocks, load, reset_bounds):
    launch = sorted(f"launch_{flat(name)}" for name, (direction, use) in pins.items()
                    if direction == "INPUT" and name in clocks)
    if not launch:
        raise Fault(f"{source}: no input is launched by a register")
    outputs = sorted(f"block_{flat(name)}" for name, (direction, _) in pins.items() if direction == "OUTPUT")
    lines = [f"# Wrapper constraints from {Path(source).name}, written by flow/views/wrapper.py", ""]
    lines += ["# CLOCKS AND MODE"] + kept + [""]
    lines += ["# PORT REGISTERS",
              "# The budgets are annotated on the port registers, so those registers carry no derate.",
              f"set_timing_derate -early 1.0 -cell_delay [get_cells {{{' '.join(launch)}}}]",
              f"set_timing_derate -late 1.0 -cell_delay [get_cells {{{' '.join(launch)}}}]",
              f"set_timing_derate -early 1.0 -cell_delay [get_cells reference_driver]",
              f"set_timing_derate -late 1.0 -cell_delay [get_cells reference_driver]",
              f"set_load {load} [get_nets {{{' '.join(outputs)}}}]", ""]
    lines.append("# RESETS")
    for words_before, sources in reset_bounds:
        cells = " ".join(f"launch_{flat(name)}" for name in sources)
        lines.append(f"{' '.join(words_before)} -from [get_cells {{{cells}}}]")
    Path(sdc_path).write_text("\n".join(lines) + "\n")

    rows = ["register,kind,max_ns,min_ns"]
    for name in sorted(pins):
        direction = pins[name][0]
        if name not in clocks:
            continue
        budget = delays.get(name, {})
        if direction == "INPUT":
            rows.append(f"launch_{flat(name)},input,{budget.get('max', 0.0)},{budget.get('min', 0.0)}")
        elif "max" not in budget or "min" not in budget:
            raise Fault(f"{source}: output {name} lacks a -max or -min delay")
        else:
            rows.append(f"capture_{flat(name)},output,{budget['max']},{budget['min']}")
    Path(budget_path).write_text("\n".join(rows) + "\n")
    return len(launch), len(rows) - 1 - len(launch)


def main():
    parser = argparse.ArgumentParser(description="Wrapper with a register at every port of the block, "
                                                 "placed on the hand-off budgets")
    parser.add_argument("--lef", required=True, help="the block's LEF view")
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, action="append", help="CORNER=hand-off SDC of that corner")
    parser.add_argument("--wrapper-port", action="append", default=[],
                        help="block input brought out of the wrapper as it is (clocks, mode inputs)")
    parser.add_argument("--reset-clock", action="append", default=[],
                        help="PORT=CLOCK for an input without a port delay, launched by a register of CLOCK")
    parser.add_argument("--out", required=True, help="folder for the netlist, SDCs and budget tables")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef, args.block)
        wrapper_ports = args.wrapper_port
        missing = [port for port in wrapper_ports if port not in pins]
        if missing:
            raise Fault(f"wrapper ports {missing} are not pins of the LEF")
        netlist_clocks = None
        netlist_driver = None
        for item in args.sdc:
            corner, path = item.split("=", 1)
            kept, delays, clocks, driver, load, reset_bounds, clock_ports = read_budgets(path, pins, wrapper_ports)
            if not clock_ports <= set(wrapper_ports):
                raise Fault(f"{path}: clock ports {sorted(clock_ports)} must be brought out of the wrapper")
            for entry in args.reset_clock:
                port, clock = entry.split("=", 1)
                clocks.setdefault(port, clock)
            unclocked = [name for name, (direction, use) in pins.items()
                         if direction == "INPUT" and use == "SIGNAL" and name not in wrapper_ports
                         and name not in clocks]
            unclocked += [name for name, (direction, _) in pins.items()
                          if direction == "OUTPUT" and name not in clocks]
            if unclocked:
                raise Fault(f"{path}: no clock for {', '.join(sorted(unclocked)[:5])}")
            if netlist_clocks not in (None, clocks) or netlist_driver not in (None, driver):
                raise Fault(f"{path}: the corners differ in port clocks or driver")
            netlist_clocks, netlist_driver = clocks, driver
            counts = write_constraints(Path(args.out) / f"{args.top}_{corner}.sdc",
                                       Path(args.out) / f"{args.top}_{corner}_budgets.csv",
                                       path, pins, kept, delays, clocks, load, reset_bounds)
        write_netlist(Path(args.out) / f"{args.top}.v", args.block, args.top, pins, wrapper_ports,
                      clock_ports, netlist_clocks, netlist_driver)
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"FAIL wrapper: {error}")
        return 1
    print(f"wrapper: {counts[0]} launching and {counts[1]} capturing registers, "
          f"{len(wrapper_ports)} ports brought out, corners {', '.join(item.split('=')[0] for item in args.sdc)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
