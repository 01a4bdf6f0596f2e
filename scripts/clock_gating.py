#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("clk", "ring_clk")
SCAN_ENABLE_PORT = "scan_en"
GATED_CLOCK = "clk"

# The other inputs of the logic between a flop's Q and its D are taken as independent, so a
# hold found there is possible in the netlist's structure but is not proven reachable. Past
# EXHAUSTIVE_INPUTS of them, random patterns can find a hold but can't rule one out.
EXHAUSTIVE_INPUTS = 16
RANDOM_PATTERNS = 4096


class Unclassified(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = [match.group(1) for match in LIBERTY_TOKEN.finditer(text) if match.group(1)]

    root = Group("file", [path])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise ValueError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


# Boolean functions work on truth tables held as integers, one bit for each input combination.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"can't read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def union():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return lambda values, mask: _fold(terms, values, mask, lambda a, b: a | b)

    def product():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return lambda values, mask: _fold(terms, values, mask, lambda a, b: a & b)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return lambda values, mask: _fold(terms, values, mask, lambda a, b: a ^ b)

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values, mask: inner(values, mask) ^ mask
        term = primary()
        while peek() == "'":
            take()
            term = _negate(term)
        return term

    def primary():
        token = take()
        if token == "(":
            inner = union()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token == "0":
            return lambda values, mask: 0
        if token == "1":
            return lambda values, mask: mask
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"can't read function {text!r}")
        return lambda values, mask: values[token]

    function = union()
    if position != len(tokens):
        raise ValueError(f"can't read function {text!r}")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return function, names


def _fold(terms, values, mask, operator):
    result = terms[0](values, mask)
    for term in terms[1:]:
        result = operator(result, term(values, mask))
    return result


def _negate(term):
    return lambda values, mask: term(values, mask) ^ mask


def variable_table(index, count):
    """Truth table of input INDEX among COUNT inputs."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    width = 2 * block
    while width < (1 << count):
        pattern |= pattern << width
        width *= 2
    return pattern


class Cell:
    def __init__(self, group, bus_widths):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.widths = {}
        self.kind = "logic"
        self.state_outputs = {}

        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            name = pin.args[0]
            if pin.kind == "bus":
                self.widths[name] = bus_widths[pin.attributes["bus_type"]]
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function")

        flops = group.find("ff")
        latches = group.find("latch")
        if "clock_gating_integrated_cell" in group.attributes:
            self.kind = "gate"
            roles = {role: pin.args[0] for pin in group.find("pin") for role in pin.attributes}
            self.clock_pin = roles["clock_gate_clock_pin"]
            self.gated_pin = roles["clock_gate_out_pin"]
        elif flops:
            self.kind = "flop"
            self.read_flop(group, flops[0])
        elif latches:
            self.kind = "latch"
        elif group.find("memory"):
            self.kind = "macro"
        elif len(self.outputs) != 1 or None in self.outputs.values():
            self.kind = "other"
        else:
            (self.output, text), = self.outputs.items()
            self.function, names = compile_function(text)
            if not set(names) <= set(self.inputs):
                raise ValueError(f"{self.name}: function names a pin that is not an input")

    def read_flop(self, group, flop):
        states = flop.args
        self.clock_pin = flop.attributes["clocked_on"]
        for pin, function in self.outputs.items():
            if function == states[0]:
                self.state_outputs[pin] = True
            elif len(states) > 1 and function == states[1]:
                self.state_outputs[pin] = False
        if self.clock_pin not in self.inputs or not self.state_outputs:
            raise ValueError(f"{self.name}: can't read its clock or outputs")

        # The functional data pin is the one that next_state follows with scan enable low.
        scan_enable = None
        for test_cell in group.find("test_cell"):
            for pin in test_cell.find("pin"):
                if pin.attributes.get("signal_type") == "test_scan_enable":
                    scan_enable = pin.args[0]
        self.scan_enable_pin = scan_enable
        next_state, names = compile_function(flop.attributes["next_state"])
        mask = (1 << (1 << len(names))) - 1
        values = {name: variable_table(index, len(names)) for index, name in enumerate(names)}
        if scan_enable in values:
            values[scan_enable] = 0
        table = next_state(values, mask)
        matches = [name for name in names if name != scan_enable and values[name] == table]
        if len(matches) != 1:
            raise ValueError(f"{self.name}: can't find its data pin")
        self.data_pin = matches[0]

    def is_buffer(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if self.kind != "logic" or len(self.inputs) != 1:
            return None
        table = self.function({self.inputs[0]: 0b10}, 0b11)
        return {0b10: 0, 0b01: 1}.get(table)

    def constant(self):
        if self.kind != "logic" or self.inputs:
            return None
        return self.function({}, 1)


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        for top in library.children:
            bus_widths = {}
            for bus_type in top.find("type"):
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
                bus_widths[bus_type.args[0]] = (first, last)
            for group in top.find("cell"):
                cells[group.args[0]] = Cell(group, bus_widths)
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|"
                           r"\d+|[()\[\]{}.,;:=]|\S)", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = {}
        with open(path) as file:
            self.text = file.read()
        self.parse()
        self.connect()

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def statements(self):
        statement = []
        start = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            token = match.group(1)
            if token is None:
                continue
            if not statement:
                start = match.start()
            if token == "endmodule" and not statement:
                yield start, [token]
                continue
            statement.append(token)
            if token == ";":
                yield start, statement
                statement = []
        if statement:
            raise Unclassified(f"{self.path}:{self.line_of(start)}: statement without an end")

    def parse(self):
        modules = 0
        for start, tokens in self.statements():
            try:
                keyword = tokens[0]
                if keyword == "module":
                    modules += 1
                    if modules > 1:
                        raise ValueError("more than one module, so the netlist is not flat")
                elif keyword == "endmodule":
                    continue
                elif keyword in ("input", "output", "inout", "wire"):
                    self.declare(tokens)
                elif keyword == "assign":
                    self.assign(tokens)
                elif keyword in self.cells:
                    self.instance(tokens)
                else:
                    raise ValueError(f"unknown cell or statement {keyword}")
            except (ValueError, IndexError) as error:
                raise Unclassified(f"{self.path}:{self.line_of(start)}: {error}") from None

    def declare(self, tokens):
        position = 1
        first = last = None
        if tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise ValueError("can't read range")
            first, last = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        names = [name for name in tokens[position:-1] if name != ","]
        if not names or any(not re.match(r"[\\A-Za-z_]", name) for name in names):
            raise ValueError("can't read declaration")
        for name in names:
            name = name.lstrip("\\")
            if first is not None:
                self.buses[name] = (first, last)
            if tokens[0] != "wire":
                self.ports[name] = tokens[0]

    def bits(self, name):
        if name in self.buses:
            first, last = self.buses[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def expression(self, tokens):
        """Nets of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            nets = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return nets
        if len(tokens) == 1 and "'" in tokens[0]:
            value = tokens[0].split("'")[1][1:]
            if tokens[0].split("'")[1][0] not in "bB" or set(value) - set("01"):
                raise ValueError(f"can't read constant {tokens[0]}")
            return [f"1'b{bit}" for bit in value]
        name = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            return self.bits(name)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return [f"{name}[{tokens[2]}]"]
        raise ValueError(f"can't read connection {' '.join(tokens)}")

    def assign(self, tokens):
        equals = tokens.index("=")
        left = self.expression(tokens[1:equals])
        right = self.expression(tokens[equals + 1:-1])
        if len(left) != len(right):
            raise ValueError("assignment of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, tokens):
        cell = self.cells[tokens[0]]
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-2] != ")":
            raise ValueError(f"can't read instance {name}")
        pins = {}
        body = tokens[3:-2]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise ValueError(f"can't read the pins of {name}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            nets = self.expression(body[position + 3:end])
            if pin in cell.widths:
                first, last = cell.widths[pin]
                step = -1 if first > last else 1
                names = [f"{pin}[{index}]" for index in range(first, last + step, step)]
                if nets and len(nets) != len(names):
                    raise ValueError(f"{name}.{pin} has {len(nets)} nets for {len(names)} bits")
                pins.update(zip(names, nets))
            elif len(nets) > 1:
                raise ValueError(f"{name}.{pin} is one bit but has {len(nets)} nets")
            elif nets:
                pins[pin] = nets[0]
            position = end + 1
        self.instances.append(Instance(name, cell, pins))

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Unclassified(f"assignments loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.drivers = {}
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(name):
                    self.drivers[bit] = ("port", name)
        for instance in self.instances:
            instance.pins = {pin: self.resolve(net) for pin, net in instance.pins.items()}
            outputs = instance.cell.outputs
            for pin, net in instance.pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise Unclassified(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)


# CLASSIFICATION

def trace(netlist, net, cache, through_gates):
    """Source port or tie value of a net, its count of inversions and its nearest clock gate."""
    steps = []
    while net not in cache:
        if len(steps) > 1000:
            raise Unclassified(f"loop on the path to {steps[0][0]}")
        driver = netlist.drivers.get(net)
        if driver is None:
            if not net.startswith("1'b"):
                raise Unclassified(f"net {net} has no driver")
            cache[net] = (net, 0, None)
            break
        instance, pin = driver
        if instance == "port":
            cache[net] = (pin, 0, None)
            break
        cell = instance.cell
        if cell.constant() is not None:
            cache[net] = (f"1'b{cell.constant()}", 0, None)
            break

        if through_gates and cell.kind == "gate" and pin == cell.gated_pin:
            steps.append((net, 0, instance.name))
            net = instance.pins.get(cell.clock_pin)
        else:
            inverted = cell.is_buffer()
            if inverted is None:
                start = steps[0][0] if steps else net
                raise Unclassified(f"cell {cell.name} ({instance.name}) on the path to {start}")
            steps.append((net, inverted, None))
            net = instance.pins.get(cell.inputs[0])
        if net is None:
            raise Unclassified(f"{instance.name} has an open input")

    source, inversions, gate = cache[net]
    for step, inverted, step_gate in reversed(steps):
        inversions += inverted
        gate = step_gate or gate
        cache[step] = (source, inversions, gate)
    return source, inversions, gate


def holds_own_state(netlist, flop):
    """True when the flop's D equals its Q for some value of the other inputs."""
    cell = flop.cell
    own = {flop.pins[pin]: positive for pin, positive in cell.state_outputs.items() if pin in flop.pins}
    data = flop.pins.get(cell.data_pin)
    if data is None:
        raise Unclassified(f"flop {flop.name} has no {cell.data_pin} net")

    # Find the logic between Q and D
    depends = {}
    order = []
    stack = [(data, False)]
    while stack:
        net, expanded = stack.pop()
        if net in depends and not expanded:
            continue
        driver = netlist.drivers.get(net)
        logic = driver is not None and driver[0] != "port" and driver[0].cell.kind == "logic"
        if net in own or not logic:
            depends[net] = net in own
            continue
        instance = driver[0]
        inputs = [instance.pins.get(pin) for pin in instance.cell.inputs]
        if None in inputs:
            raise Unclassified(f"{instance.name} has an open input")
        if expanded:
            depends[net] = any(depends[source] for source in inputs)
            order.append(net)
            continue
        depends[net] = None
        stack.append((net, True))
        for source in inputs:
            if source not in depends:
                stack.append((source, False))
            elif depends[source] is None:
                raise Unclassified(f"combinational loop through {source}")
    if not depends[data]:
        return False

    # Inputs of that logic that don't depend on the own state
    free = []
    for net in order:
        if depends[net]:
            instance = netlist.drivers[net][0]
            for pin in instance.cell.inputs:
                source = instance.pins[pin]
                if not depends[source] and source not in free:
                    free.append(source)

    # Evaluate with the state clear and set
    if len(free) <= EXHAUSTIVE_INPUTS:
        width = 1 << len(free)
        patterns = [variable_table(index, len(free)) for index in range(len(free))]
    else:
        width = RANDOM_PATTERNS
        generator = random.Random(flop.name)
        patterns = [generator.getrandbits(width) for _ in free]
    mask = (1 << width) - 1
    tables = {}
    for net, pattern in zip(free, patterns):
        driver = netlist.drivers.get(net)
        constant = driver[0].cell.constant() if driver and driver[0] != "port" else None
        tables[net] = pattern if constant is None else mask * constant
    results = []
    for state in (0, mask):
        tables.update({net: state if positive else state ^ mask for net, positive in own.items()})
        for net in order:
            if depends[net]:
                instance = netlist.drivers[net][0]
                values = {pin: tables[instance.pins[pin]] for pin in instance.cell.inputs}
                tables[net] = instance.cell.function(values, mask)
        results.append(tables[data])
    clear, set_ = results
    if set_ & ~clear & mask:
        return True
    if len(free) > EXHAUSTIVE_INPUTS:
        raise Unclassified(f"flop {flop.name}: no hold found in {RANDOM_PATTERNS} random patterns "
                           f"of its {len(free)} other inputs")
    return False


def register_of(name):
    base = name.split("$")[0]
    register = re.sub(r"(\[\d+\])+$", "", base)
    head = base.split(".")[0]
    unit = head if "." in base and head.startswith("u_") else "top"
    return unit, register


def classify(netlist):
    flops = []
    clock_cache = {}
    scan_cache = {}
    for instance in netlist.instances:
        cell = instance.cell
        if cell.kind in ("gate", "macro"):
            continue
        if cell.kind in ("latch", "other"):
            raise Unclassified(f"{instance.name}: cell {cell.name} is neither a flop nor logic")
        if cell.kind != "flop":
            continue

        clock = instance.pins.get(cell.clock_pin)
        if clock is None:
            raise Unclassified(f"flop {instance.name} has no clock")
        source, inversions, gate = trace(netlist, clock, clock_cache, True)
        if source not in CLOCK_PORTS:
            raise Unclassified(f"flop {instance.name} is clocked from {source}, not a clock port")
        if inversions % 2:
            raise Unclassified(f"flop {instance.name} is on the inverted {source}")

        if cell.scan_enable_pin:
            scan = instance.pins.get(cell.scan_enable_pin)
            if scan is None:
                raise Unclassified(f"flop {instance.name} has no scan enable")
            scan_source, scan_inversions, _ = trace(netlist, scan, scan_cache, False)
            if scan_source not in (SCAN_ENABLE_PORT, "1'b0") or scan_inversions % 2:
                raise Unclassified(f"flop {instance.name} has its scan enable from {scan_source}")

        if gate:
            kind = "gated"
        elif holds_own_state(netlist, instance):
            kind = "enable"
        else:
            kind = "free"
        unit, register = register_of(instance.name)
        flops.append((source, unit, register, kind))
    if not flops:
        raise Unclassified("no flops found")
    return flops


# REPORT

def report(flops, exceptions, lines):
    counts = defaultdict(Counter)
    for clock, unit, _, kind in flops:
        counts[clock, unit][kind] += 1
        counts[clock, "total"][kind] += 1

    header = f"{'clock':<9} {'unit':<14} {'flops':>6} {'gated':>6} {'enable':>7} {'free':>6} {'gated %':>8}"
    lines += [header, "-" * len(header)]
    for clock, unit in sorted(counts, key=lambda key: (key[0], key[1] == "total", key[1])):
        kinds = counts[clock, unit]
        total = sum(kinds.values())
        lines.append(f"{clock:<9} {unit:<14} {total:>6} {kinds['gated']:>6} {kinds['enable']:>7} "
                     f"{kinds['free']:>6} {100 * kinds['gated'] / total:>7.1f}%")

    groups = Counter((clock, unit, register) for clock, unit, register, kind in flops if kind == "enable")
    failures = []
    used = Counter()
    lines += ["", "registers with an enable and no gate:"]
    for (clock, unit, register), width in sorted(groups.items()):
        reason = next((entry for entry in exceptions if name_matches(entry[0], register)), None)
        if reason:
            used[reason[0]] += 1
            lines.append(f"  {clock:<9} {register:<52} {width:>4}  {reason[1]}")
        else:
            lines.append(f"  {clock:<9} {register:<52} {width:>4}  NO REASON")
            failures.append(f"{register} ({clock}) holds under an enable with no gate and no listed reason")
    if not groups:
        lines.append("  none")
    for pattern, _ in exceptions:
        if not used[pattern]:
            failures.append(f"the listed register {pattern} is not a register with an enable and no gate")

    free = Counter((clock, register) for clock, unit, register, kind in flops if kind == "free")
    lines += ["", "free-running registers:"]
    lines += [f"  {clock:<9} {register:<52} {width:>4}" for (clock, register), width in sorted(free.items())]

    clocked = counts[GATED_CLOCK, "total"]
    total = sum(clocked.values())
    enabled = sum(1 for clock, _, _, kind in flops if kind == "enable")
    lines += ["", f"clock gating: {clocked['gated']} of {total} {GATED_CLOCK} flops behind a gate "
                  f"({100 * clocked['gated'] / total:.1f}%); {enabled} flops on either clock with an enable and no "
                  f"gate in {len(groups)} registers; {clocked['free']} {GATED_CLOCK} flops free-running"]
    return 100 * clocked['gated'] / total, failures


def name_matches(pattern, name):
    """A register name against a pattern in which only * is a wildcard, so that [i] stays literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_exceptions(path):
    """Registers that may hold under an enable with no gate: a name pattern and its reason a line."""
    exceptions = []
    if path is None:
        return exceptions
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: a register pattern needs its reason")
            exceptions.append((fields[0], fields[1]))
    return exceptions


def main():
    parser = argparse.ArgumentParser(description="Count the flops behind a clock gate in a flat "
                                                 "gate-level netlist, by clock and unit.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of every cell in it")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--minimum", type=float, default=0.0, help="least share of gated clk flops, in %%")
    parser.add_argument("--exceptions", help="registers allowed to hold with no gate, each with its reason")
    args = parser.parse_args()

    lines = []
    try:
        cells = read_cells(args.liberty)
        netlist = Netlist(args.netlist, cells)
        exceptions = read_exceptions(args.exceptions)
        flops = classify(netlist)
        share, failures = report(flops, exceptions, lines)
        if share < args.minimum:
            failures.append(f"{share:.1f}% is below {args.minimum:.1f}%")
        lines += [f"clock gating: FAIL {failure}" for failure in failures]
        status = 1 if failures else 0
    except (OSError, ValueError, KeyError, Unclassified) as error:
        lines.append(f"clock gating: FAIL {error}")
        status = 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
