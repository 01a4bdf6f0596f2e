#!/usr/bin/env python3
import math
import sys

# OPCODES
# code 7 is not decoded and never generated
OPCODES = [
    "END", "ADD", "SUB", "MAX", "MIN", "AMAX", "ADDI", "UNUSED", "NRM", "NRM2", "IN", "OUT",
    "BZ", "BNZ", "BLTZ", "BGEZ", "JMP", "RCP",
    "MUL", "SHF", "MRD", "MAC", "SEED",
]
OP = {name: code for code, name in enumerate(OPCODES)}
BACK_END = {"MUL", "SHF", "MRD", "MAC", "SEED"}
BRANCHES = {"BZ", "BNZ", "BLTZ", "BGEZ", "JMP"}

# PORTS
IN_PORTS = ["PX", "PY", "PX4", "PY4", "FOUND", "PLACED", "NZ", "MCX4", "MCY4", "MDX", "MDY",
            "REFX", "REFY", "RECIP", "FLOOR", "ITER", "KIND", "MODE", "NEED"]
OUT_PORTS = ["NZ", "PLACE", "GEO_C", "GEO_D", "RES0", "RES1", "RES2", "RES3",
             "DIR", "FAIL"]
IN_PORT = {name: code for code, name in enumerate(IN_PORTS)}
OUT_PORT = {name: code for code, name in enumerate(OUT_PORTS)}

ROUTINES = ["INIT", "EDGE", "SOLVE", "REPLACE", "FINISH"]

REGISTERS = 32
PERSISTENT = ["CA", "CB", "RAD", "LTY", "RMAX", "RMIN", "NZC", "BND", "Z0", "ZB", "FITOK"]
# circle and line never run in the same run, so the line centroid shares CA/CB
ALIAS = {"LMX": "CA", "LMY": "CB", "LTX": "RAD"}

WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
ONE_F20 = 1 << 20
ONE_F22 = 1 << 22

# ROUNDING ALLOWANCES
# the parts of the error bounds on det (circle) and on the eigenvalue gap h (line) that the
# rounded centred moments leave and that do not scale with the data, so that a singular set
# of points fails
DET_ROUNDING = 4
GAP_ROUNDING = 8

# offset of the circle solve's rescaling shift, which its immediates take back
SHIFT_OFFSET = 14

# SEED TABLE
# 1/sqrt(Q) for Q = i/64 in 2.21, i = 16..64, read with linear interpolation
SEED_FIRST = 16
SEED_BASE = [round(2 ** 21 / math.sqrt(i / 64)) for i in range(SEED_FIRST, 65)]
SEED_SLOPE = [SEED_BASE[k + 1] - SEED_BASE[k] for k in range(len(SEED_BASE) - 1)]


class Assembler:
    def __init__(self):
        self.code = []
        self.labels = {}
        self.entries = {}
        self.names = {"R0": 0}
        for name in PERSISTENT:
            self._register(name)
        self.label_count = 0

    def _register(self, name):
        name = ALIAS.get(name, name)
        self.names[name] = len(self.names)
        if self.names[name] >= REGISTERS:
            raise ValueError("register file full at " + name)
        return self.names[name]

    def successors(self, index):
        instruction = self.code[index]
        op = instruction["op"]
        if op == "END":
            return []
        if op == "JMP":
            return [self.labels[instruction["target"]]]
        if op in BRANCHES:
            return [self.labels[instruction["target"]], index + 1]
        return [index + 1]

    def allocate(self):
        # liveness over the branches of each routine, then the lowest free register for each
        # temporary in program order; a back-end result also keeps its register for the three
        # instructions after its issue, so that no write waits for it in the scoreboard
        fields = ("d", "a", "b", "c")
        for instruction in self.code:
            for field in fields:
                if isinstance(instruction[field], str):
                    instruction[field] = ALIAS.get(instruction[field], instruction[field])
        fixed = set(self.names)
        used = [self.reads(instruction) - fixed for instruction in self.code]
        written = [self.writes(instruction) - fixed for instruction in self.code]
        live_in = [set() for _ in self.code]
        live_out = [set() for _ in self.code]
        changed = True
        while changed:
            changed = False
            for index in reversed(range(len(self.code))):
                after = set()
                for successor in self.successors(index):
                    after |= live_in[successor]
                before = used[index] | (after - written[index])
                if after != live_out[index] or before != live_in[index]:
                    live_out[index], live_in[index] = after, before
                    changed = True
        starts = set(self.entries.values())
        interference = {}
        order = []
        for index, instruction in enumerate(self.code):
            held = live_out[index] | written[index]
            for back in range(1, 4):
                earlier = index - back
                if earlier < 0 or any(start in range(earlier + 1, index + 1) for start in starts):
                    break
                if self.code[earlier]["op"] in BACK_END:
                    held |= written[earlier]
            for name in held:
                interference.setdefault(name, set()).update(held - {name})
            for name in sorted(written[index]):
                if name not in order:
                    order.append(name)
        mapping = {}
        for name in order:
            taken = {mapping[other] for other in interference.get(name, ()) if other in mapping}
            free = [register for register in range(len(self.names), REGISTERS) if register not in taken]
            if not free:
                live = sorted(other for other in interference[name] if other in mapping)
                raise ValueError("register file full at %s, live: %s" % (name, " ".join(live)))
            mapping[name] = free[0]
        self.temporaries = 1 + max(mapping.values()) - len(self.names) if mapping else 0
        for instruction in self.code:
            if isinstance(instruction["d"], str):
                instruction["name"] = instruction["d"]
            for field in fields:
                name = instruction[field]
                if isinstance(name, str):
                    instruction[field] = self.names[name] if name in self.names else mapping[name]

    def new_label(self, stem):
        self.label_count += 1
        return "%s_%d" % (stem, self.label_count)

    def label(self, name):
        if name in self.labels:
            raise ValueError("label defined twice: " + name)
        self.labels[name] = len(self.code)

    def entry(self, name):
        self.entries[name] = len(self.code)
        self.label(name)

    def rename(self, start, stop, suffix):
        written = set()
        for instruction in self.code[start:stop]:
            written |= self.writes(instruction)
        for instruction in self.code[start:stop]:
            for field in ("d", "a", "b", "c"):
                name = instruction[field]
                if name in written and ALIAS.get(name, name) not in PERSISTENT:
                    instruction[field] = name + suffix

    def tag(self):
        self.label_count += 1
        return "t%d." % self.label_count

    def emit(self, op, d="R0", a="R0", b="R0", c="R0", imm=0, moment=None, port=None, target=None):
        instruction = {"op": op, "d": d, "a": a, "b": b, "c": c, "imm": imm,
                       "target": target}
        if moment is not None:
            instruction["b" if op == "MRD" else "d"] = moment
            instruction["moment"] = True
        if port is not None:
            instruction["imm"] = port
        self.code.append(instruction)

    # ALU
    def add(self, d, a, b): self.emit("ADD", d, a, b)
    def sub(self, d, a, b): self.emit("SUB", d, a, b)
    def max(self, d, a, b): self.emit("MAX", d, a, b)
    def min(self, d, a, b): self.emit("MIN", d, a, b)
    def addi(self, d, a, imm): self.emit("ADDI", d, a, imm=imm)
    def ldi(self, d, imm): self.emit("ADDI", d, "R0", imm=imm)
    def nrm(self, d, a, b): self.emit("NRM", d, a, b)
    def amax(self, d, a, b): self.emit("AMAX", d, a, b)
    def nrm2(self, d, a, b="R0"): self.emit("NRM2", d, a, b)
    def neg(self, d, a): self.emit("SUB", d, "R0", a)
    def inp(self, d, port): self.emit("IN", d, port=IN_PORT[port])
    def out(self, port, a, b="R0"): self.emit("OUT", a=a, b=b, port=OUT_PORT[port])
    def rcp(self, d, b): self.emit("RCP", d, b=b)
    def end(self): self.emit("END")

    # BRANCHES
    def bz(self, a, target): self.emit("BZ", a=a, target=target)
    def bnz(self, a, target): self.emit("BNZ", a=a, target=target)
    def bltz(self, a, target): self.emit("BLTZ", a=a, target=target)
    def bgez(self, a, target): self.emit("BGEZ", a=a, target=target)
    def jmp(self, target): self.emit("JMP", target=target)

    # BACK END
    def mul(self, d, a, b, shift, c="R0"): self.emit("MUL", d, a, b, c, shift)
    def shf(self, d, a, shift, c="R0"): self.emit("SHF", d, a, c=c, imm=shift)
    def mrd(self, d, moment, shift, c="R0"): self.emit("MRD", d, c=c, imm=shift, moment=moment)
    def mac(self, moment, a, b): self.emit("MAC", a=a, b=b, moment=moment)
    def seed(self, d, a): self.emit("SEED", d, a, imm=17)

    # SCHEDULING
    def latency(self, op):
        if op in BACK_END:
            return 3
        if op == "RCP":
            return 27
        return 1

    def reads(self, instruction):
        op = instruction["op"]
        fields = {"ADD": "ab", "SUB": "ab", "MAX": "ab", "MIN": "ab", "ADDI": "a",
                  "NRM": "ab", "NRM2": "ab", "AMAX": "ab", "OUT": "ab", "BZ": "a", "BNZ": "a", "BLTZ": "a",
                  "BGEZ": "a", "RCP": "b", "MUL": "abc", "SHF": "ac", "MRD": "c", "MAC": "ab",
                  "SEED": "ac"}.get(op, "")
        return {ALIAS.get(instruction[f], instruction[f]) for f in fields} - {"R0"}

    def writes(self, instruction):
        if instruction["op"] in ("END", "OUT", "MAC") or instruction["op"] in BRANCHES:
            return set()
        return {ALIAS.get(instruction["d"], instruction["d"])} - {"R0"}

    def schedule(self):
        # list scheduling inside each basic block; the issue order is the program order, so
        # the model and the datapath see the same sequence
        starts = set(self.labels.values()) | {0, len(self.code)}
        for index, instruction in enumerate(self.code):
            if instruction["op"] in BRANCHES or instruction["op"] == "END":
                starts.add(index + 1)
        bounds = sorted(starts)
        for start, stop in zip(bounds[:-1], bounds[1:]):
            block = self.code[start:stop]
            tail = []
            if block and (block[-1]["op"] in BRANCHES or block[-1]["op"] == "END"):
                tail = [block.pop()]
            self.code[start:stop] = self.schedule_block(block) + tail

    def schedule_block(self, block):
        count = len(block)
        predecessors = [[] for _ in range(count)]
        for j in range(count):
            for i in range(j):
                a, b = block[i], block[j]
                wait = None
                if self.writes(a) & self.reads(b):
                    wait = self.latency(a["op"])
                elif self.writes(a) & self.writes(b) or self.reads(a) & self.writes(b):
                    wait = 1
                elif {a["op"], b["op"]} & {"MAC", "MRD"} and a["op"] in ("MAC", "MRD") and b["op"] in ("MAC", "MRD"):
                    wait = 1
                elif "OUT" in (a["op"], b["op"]) and a["op"] in ("IN", "OUT") and b["op"] in ("IN", "OUT"):
                    wait = 1
                elif a["op"] == "RCP" and b["op"] == "RCP":
                    wait = 27
                if wait is not None:
                    predecessors[j].append((i, wait))
        height = [0] * count
        for j in reversed(range(count)):
            height[j] = self.latency(block[j]["op"])
            for k in range(j + 1, count):
                for i, wait in predecessors[k]:
                    if i == j:
                        height[j] = max(height[j], wait + height[k])
        issued = {}
        order = []
        cycle = 0
        while len(order) < count:
            ready = [j for j in range(count) if j not in issued
                     and all(i in issued and issued[i] + wait <= cycle for i, wait in predecessors[j])]
            if ready:
                j = max(ready, key=lambda k: (height[k], -k))
                issued[j] = cycle
                order.append(block[j])
            cycle += 1
        return order

    def resolve(self):
        self.schedule()
        self.check_defined()
        self.allocate()
        for instruction in self.code:
            if instruction["op"] in BRANCHES:
                instruction["imm"] = self.labels[instruction["target"]]
        self.check()
        self.check_entry_read()
        return self.code

    def check_defined(self):
        # every path through a routine writes a temporary before it reads it
        sources = {"ADD": "ab", "SUB": "ab", "MAX": "ab", "MIN": "ab", "ADDI": "a",
                   "NRM": "ab", "NRM2": "ab", "AMAX": "ab",
                   "OUT": "ab", "BZ": "a", "BNZ": "a", "BLTZ": "a", "BGEZ": "a", "RCP": "b",
                   "MUL": "abc", "SHF": "ac", "MRD": "c", "MAC": "ab", "SEED": "ac"}
        writers = {"ADD", "SUB", "MAX", "MIN", "AMAX", "ADDI", "NRM", "NRM2", "IN", "RCP", "MUL", "SHF",
                   "MRD", "SEED"}
        fixed = set(self.names) | set(ALIAS)
        for name, start in self.entries.items():
            work = [(start, frozenset(fixed))]
            seen = set()
            while work:
                pc, defined = work.pop()
                if (pc, defined) in seen:
                    continue
                seen.add((pc, defined))
                instruction = self.code[pc]
                op = instruction["op"]
                for field in sources.get(op, ""):
                    if instruction[field] not in defined:
                        raise ValueError("%s reads %s before writing it at %d" % (name, instruction[field], pc))
                if op in writers:
                    defined = defined | {instruction["d"]}
                if op == "END":
                    continue
                if op in BRANCHES:
                    work.append((self.labels[instruction["target"]], defined))
                    if op == "JMP":
                        continue
                work.append((pc + 1, defined))

    def check_entry_read(self):
        # the engine captures the model entry two cycles after geo_req and starts the routine
        # at once, so no path may read it among the first four instructions
        start = self.entries["REPLACE"]
        for index, instruction in enumerate(self.code):
            if instruction["op"] == "IN" and IN_PORTS[instruction["imm"]] in ("MCX4", "MCY4", "MDX", "MDY"):
                if start <= index < start + 4:
                    raise ValueError("model entry read at REPLACE+%d" % (index - start))

    def check(self):
        # one MAC per moment and routine, so a MAC never meets another MAC or MRD of
        # the same moment inside the back-end pipeline
        bounds = sorted(self.entries.values()) + [len(self.code)]
        for start, stop in zip(bounds[:-1], bounds[1:]):
            seen = set()
            for instruction in self.code[start:stop]:
                if instruction["op"] == "MAC":
                    if instruction["d"] in seen:
                        raise ValueError("two MACs on moment %d in one routine" % instruction["d"])
                    seen.add(instruction["d"])
            for instruction in self.code[start:stop]:
                if instruction["op"] == "MRD" and instruction["b"] in seen:
                    raise ValueError("MRD and MAC of one moment in one routine")


# SUBROUTINES (expanded in line)

def newton(asm, qn, y0, correction):
    # one Newton step y1 = y0 * correction / 2**21, left for the caller to fold into the
    # products that need y1, which saves one multiply on the dependent chain
    tag = asm.tag()
    asm.seed(y0, qn)
    asm.mul(tag + "sq", y0, y0, 22)
    asm.mul(tag + "qy", qn, tag + "sq", 23)
    asm.ldi(tag + "three", 3 * ONE_F20)
    asm.sub(correction, tag + "three", tag + "qy")


def vector(asm, vx, vy, ux, uy, length, length_shift=21, units=True):
    # unit vector of (vx, vy) in 1.22 and |v| * 2**(21 - length_shift) in the units of v
    tag = asm.tag()
    asm.nrm(tag + "e", vx, vy)
    asm.shf(tag + "nx", vx, 0, tag + "e")
    asm.shf(tag + "ny", vy, 0, tag + "e")
    asm.mul(tag + "qa", tag + "nx", tag + "nx", 23)
    asm.mul(tag + "qb", tag + "ny", tag + "ny", 23)
    asm.add(tag + "q", tag + "qa", tag + "qb")
    asm.nrm2(tag + "mj", tag + "q")
    asm.add(tag + "mj2", tag + "mj", tag + "mj")
    asm.shf(tag + "qn", tag + "q", 0, tag + "mj2")
    newton(asm, tag + "qn", tag + "y0", tag + "tt")
    if units:
        asm.mul(tag + "px", tag + "nx", tag + "y0", 22)
        asm.mul(tag + "py", tag + "ny", tag + "y0", 22)
    asm.mul(tag + "pl", tag + "qn", tag + "y0", 22)
    asm.add(tag + "ls", tag + "mj", tag + "e")
    asm.neg(tag + "ls", tag + "ls")
    if units:
        asm.mul(ux, tag + "px", tag + "tt", 21, tag + "mj")
        asm.mul(uy, tag + "py", tag + "tt", 21, tag + "mj")
    asm.mul(length, tag + "pl", tag + "tt", length_shift - 1, tag + "ls")


def tukey(asm, r, w):
    tag = asm.tag()
    asm.inp(tag + "rc", "RECIP")
    asm.mul(tag + "u", r, tag + "rc", 4)
    asm.mul(tag + "u2", tag + "u", tag + "u", 20)
    asm.ldi(tag + "one", ONE_F20)
    asm.sub(tag + "t", tag + "one", tag + "u2")
    asm.max(tag + "t", tag + "t", "R0")
    asm.mul(w, tag + "t", tag + "t", 24)


def line_residual(asm, x4, y4, r, dx, dy):
    tag = asm.tag()
    if x4 is not None:
        asm.sub(dx, x4, "LMX")
        asm.sub(dy, y4, "LMY")
    asm.mul(tag + "a", dy, "LTX", 22)
    asm.mul(tag + "b", dx, "LTY", 22)
    asm.sub(r, tag + "a", tag + "b")


def reset_spread(asm):
    asm.ldi("RMAX", WORD_MIN)
    asm.ldi("RMIN", WORD_MAX)


def spread(asm, nz, r):
    skip = asm.new_label("spread")
    asm.bz(nz, skip)
    asm.max("RMAX", "RMAX", r)
    asm.min("RMIN", "RMIN", r)
    asm.label(skip)


def geo_out(asm, cx4, cy4, ux, uy, mx=None, my=None):
    # the sign rule is applied to the direction as answered, after its rounding to 1/64,
    # and what does not depend on it is issued ahead of the branch
    tag = asm.tag()
    asm.shf(tag + "dx", ux, 16)
    asm.shf(tag + "dy", uy, 16)
    if mx is None:
        mx, my = tag + "mx", tag + "my"
        asm.inp(mx, "MDX")
        asm.inp(my, "MDY")
    asm.mul(tag + "da", tag + "dx", mx, 0)
    asm.mul(tag + "db", tag + "dy", my, 0)
    asm.add(tag + "dot", tag + "da", tag + "db")
    asm.shf(tag + "cx", cx4, 2)
    asm.shf(tag + "cy", cy4, 2)
    asm.out("PLACE", tag + "cx", tag + "cy")
    asm.inp(tag + "rx", "REFX")
    asm.inp(tag + "ry", "REFY")
    asm.add(tag + "cx", tag + "cx", tag + "rx")
    asm.add(tag + "cy", tag + "cy", tag + "ry")
    asm.out("GEO_C", tag + "cx", tag + "cy")
    keep = asm.new_label("keep")
    asm.bgez(tag + "dot", keep)
    asm.neg(tag + "dx", tag + "dx")
    asm.neg(tag + "dy", tag + "dy")
    asm.label(keep)
    asm.out("GEO_D", tag + "dx", tag + "dy")


def results_point(asm, px4, py4):
    tag = asm.tag()
    asm.shf(tag + "x", px4, 2)
    asm.shf(tag + "y", py4, 2)
    asm.inp(tag + "rx", "REFX")
    asm.inp(tag + "ry", "REFY")
    asm.add(tag + "x", tag + "x", tag + "rx")
    asm.add(tag + "y", tag + "y", tag + "ry")
    asm.out("RES0", tag + "x")
    asm.out("RES1", tag + "y")


# ROUTINES

def routine_init(asm):
    asm.entry("INIT")
    reset_spread(asm)
    for name in ("NZC", "BND", "ZB", "Z0", "FITOK"):
        asm.ldi(name, 0)
    for port in ("RES0", "RES1", "RES2", "RES3"):
        asm.out(port, "R0")
    asm.end()


def routine_edge(asm):
    asm.entry("EDGE")
    asm.inp("x", "PX")
    asm.inp("y", "PY")
    asm.inp("it", "ITER")
    asm.bnz("it", "edge_weight")
    asm.ldi("w", 1 << 16)
    asm.jmp("edge_accumulate")

    asm.label("edge_weight")
    asm.inp("x4", "PX4")
    asm.inp("y4", "PY4")
    asm.inp("kind", "KIND")
    asm.bnz("kind", "edge_line")
    asm.sub("dx", "x4", "CA")
    asm.sub("dy", "y4", "CB")
    vector(asm, "dx", "dy", None, None, "rho", units=False)
    asm.sub("r", "rho", "RAD")
    asm.jmp("edge_tukey")
    asm.label("edge_line")
    line_residual(asm, "x4", "y4", "r", "dx", "dy")
    asm.label("edge_tukey")
    tukey(asm, "r", "w")

    asm.label("edge_accumulate")
    asm.bz("w", "edge_zero")
    asm.mul("wx", "w", "x", 16)
    asm.mul("wy", "w", "y", 16)
    asm.mul("xx", "x", "x", 12)
    asm.mul("yy", "y", "y", 12)
    asm.ldi("one", 1)
    asm.out("NZ", "w")
    asm.mac(0, "w", "one")
    asm.amax("BND", "BND", "x")
    asm.amax("BND", "BND", "y")
    asm.mac(1, "wx", "one")
    asm.mac(2, "wy", "one")
    asm.mac(3, "wx", "x")
    asm.mac(4, "wx", "y")
    asm.mac(5, "wy", "y")
    asm.add("z", "xx", "yy")
    asm.bnz("NZC", "edge_offset")
    asm.add("Z0", "z", "R0")
    asm.label("edge_offset")
    asm.addi("NZC", "NZC", 1)
    asm.sub("z", "z", "Z0")
    asm.mac(6, "w", "z")
    asm.mac(7, "wx", "z")
    asm.mac(8, "wy", "z")
    asm.amax("ZB", "ZB", "z")
    asm.end()

    asm.label("edge_zero")
    asm.out("NZ", "R0")
    asm.end()


def centred_moments(asm, means=True):
    # weight sum
    # weight sum, normalized by n0 = 1 - nm0
    asm.mrd("m0", 0, 0)
    asm.nrm("nm0", "m0", "R0")
    asm.shf("m0n", "m0", -1, "nm0")
    asm.rcp("rw", "m0n")

    # block exponent from the largest coordinate
    asm.add("b2", "b", "b")
    asm.add("t1", "b", "nm0")
    asm.add("t2", "b2", "nm0")
    asm.mrd("a1", 1, -16, "t1")
    asm.mrd("a2", 2, -16, "t1")
    asm.mrd("a3", 3, -16, "t2")
    asm.mrd("a4", 4, -16, "t2")
    asm.mrd("a5", 5, -16, "t2")

    # centred second moments times (m0n / 2**22)**2 / 2, which needs no reciprocal; the
    # factor cancels in the centre and in the direction, so 1/W is waited for only by the
    # means and the radius
    asm.mul("q3", "a3", "m0n", 23)
    asm.mul("q4", "a4", "m0n", 23)
    asm.mul("q5", "a5", "m0n", 23)
    asm.mul("p11", "a1", "a1", 22)
    asm.mul("p12", "a1", "a2", 22)
    asm.mul("p22", "a2", "a2", 22)
    asm.sub("cxx", "q3", "p11")
    asm.sub("cxy", "q4", "p12")
    asm.sub("cyy", "q5", "p22")

    if means:
        centroid(asm)


def centroid(asm):
    asm.mul("mx", "a1", "rw", 22)
    asm.mul("my", "a2", "rw", 22)


def next_iteration(asm):
    # the edge trackers start again once the solve is known to go on
    asm.ldi("NZC", 0)
    asm.ldi("BND", 0)
    asm.ldi("ZB", 0)


def routine_solve(asm):
    asm.entry("SOLVE")
    asm.inp("kind", "KIND")
    asm.inp("need", "NEED")
    asm.sub("spare", "NZC", "need")
    asm.nrm("lb", "BND", "R0")
    asm.nrm("lbz", "ZB", "R0")
    asm.addi("b", "lb", 22)
    asm.addi("bz", "lbz", 22)
    asm.bltz("spare", "solve_fail")
    asm.bnz("kind", "solve_line")
    centred_moments(asm)

    # CIRCLE
    asm.add("a35", "a3", "a5")
    asm.mul("e35", "a35", "rw", 22)
    # z carries its own exponent bz, so the third-order terms keep their precision
    # when z hardly varies (reference near the centre, narrow arcs)
    asm.add("tz0", "bz", "nm0")
    asm.add("tz1", "tz0", "b")
    asm.mrd("a6", 6, 0, "tz0")
    asm.mrd("a7", 7, -16, "tz1")
    asm.mrd("a8", 8, -16, "tz1")
    asm.mul("q7", "a7", "m0n", 23)
    asm.mul("q8", "a8", "m0n", 23)
    asm.mul("pxz", "a1", "a6", 22)
    asm.mul("pyz", "a2", "a6", 22)

    # rescale the second-order terms by 4**g and the third-order terms by 2**h, either way
    asm.max("sa", "cxx", "cyy")
    asm.nrm2("sg", "sa", "cxy")
    asm.sub("cxz", "q7", "pxz")
    asm.sub("cyz", "q8", "pyz")
    asm.nrm("sh", "cxz", "cyz")
    # sg2 = -2g - 14: the offset, which the immediates of the shifts built on sg2 take back,
    # lets the centre shift below choose k without a constant of its own
    asm.add("sg2", "sg", "sg")
    asm.addi("sg2", "sg2", 2 - SHIFT_OFFSET)
    asm.shf("sxx", "cxx", SHIFT_OFFSET, "sg2")
    asm.shf("sxy", "cxy", SHIFT_OFFSET, "sg2")
    asm.shf("syy", "cyy", SHIFT_OFFSET, "sg2")
    asm.shf("sxz", "cxz", 0, "sh")
    asm.shf("syz", "cyz", 0, "sh")
    asm.inp("flc", "FLOOR")
    asm.add("fsh", "sg2", "b2")
    asm.shf("sfl", "flc", SHIFT_OFFSET - 27, "fsh")
    asm.mul("sfl", "sfl", "m0n", 22)
    asm.mul("sfl", "sfl", "m0n", 23)

    # det against the floor plus the rounding of the centred moments, 2.5 units each before
    # the rescaling, which bounds the error of det by 10 max(sxx, abs(syy)) 4**-g / 2**20 + 1
    # (a negative sxx is a rounding residue and leaves det at or below zero)
    asm.mul("da", "sxx", "syy", 20)
    asm.mul("db", "sxy", "sxy", 20)
    asm.mul("fsq", "sfl", "sfl", 20)
    asm.amax("dre", "sxx", "syy")
    asm.shf("dre", "dre", SHIFT_OFFSET + 16, "sg2")
    asm.addi("dre", "dre", DET_ROUNDING)
    asm.add("fsq", "fsq", "dre")
    asm.sub("det", "da", "db")
    asm.sub("marginc", "fsq", "det")
    asm.bgez("marginc", "solve_fail")

    # det normalized by nd = 1 - ndm for its reciprocal
    asm.nrm("ndm", "det", "R0")
    asm.shf("dn", "det", -1, "ndm")
    asm.rcp("rd", "dn")
    asm.mul("naa", "syy", "sxz", 22)
    asm.mul("nab", "sxy", "syz", 22)
    asm.mul("nba", "sxx", "syz", 22)
    asm.mul("nbb", "sxy", "sxz", 22)
    asm.sub("na", "naa", "nab")
    asm.sub("nb2", "nba", "nbb")

    # the centre offsets are (na, nb) 2**(20 - csp) / det in units of 2**(b - 21) T, with
    # csp = 2b + h - 2g - bz - 14, and the solve fails where one reaches 2**18 T
    asm.sub("csp", "fsh", "sh")
    asm.sub("csp", "csp", "bz")
    asm.sub("cpb", "csp", "b")
    asm.amax("mna", "R0", "na")
    asm.amax("mna", "mna", "nb2")
    asm.shf("far", "mna", SHIFT_OFFSET + 5, "cpb")
    asm.sub("far", "far", "det")

    # centre in units of 2**(b + k - 21) T, with k = max(0, bitlen(na, nb) - 22 - cs) and
    # cs = csp + 1 - nd, so that abs(ca) stays below 2**21 and the radius terms cannot saturate
    asm.add("cs", "csp", "ndm")
    asm.nrm("nk", "na", "nb2")
    asm.sub("kc", "nk", "cs")
    asm.max("kc", "kc", "R0")
    asm.add("cs", "cs", "kc")
    asm.shf("mxk", "mx", 0, "kc")
    asm.shf("myk", "my", 0, "kc")

    # radius from R^2 in units of 2**(2b + 2k - 19)
    asm.mul("pxx", "mx", "mx", 21)
    asm.mul("pyy", "my", "my", 21)
    asm.sub("tr", "e35", "pxx")
    asm.sub("tr", "tr", "pyy")
    asm.add("k2", "kc", "kc")
    asm.shf("tr", "tr", 2, "k2")
    asm.add("bk", "b", "kc")
    asm.neg("nbc", "bk")
    asm.bgez("far", "solve_fail")

    asm.mul("ca", "na", "rd", SHIFT_OFFSET + 9, "cs")
    asm.mul("cb", "nb2", "rd", SHIFT_OFFSET + 9, "cs")
    asm.sub("dxm", "mxk", "ca")
    asm.sub("dym", "myk", "cb")
    asm.shf("CA", "ca", 19, "nbc")
    asm.shf("CB", "cb", 19, "nbc")
    asm.mul("r2a", "dxm", "dxm", 23)
    asm.mul("r2b", "dym", "dym", 23)
    asm.add("r2", "r2a", "r2b")
    asm.add("r2", "r2", "tr")
    asm.nrm2("mk", "r2")
    asm.add("mk2", "mk", "mk")
    asm.shf("rn", "r2", 0, "mk2")
    asm.sub("rs", "nbc", "mk")
    newton(asm, "rn", "ry0", "rtt")
    asm.mul("rl", "rn", "ry0", 22)
    asm.mul("RAD", "rl", "rtt", 39, "rs")
    next_iteration(asm)
    asm.ldi("FITOK", 1)
    reset_spread(asm)
    asm.end()

    # LINE
    asm.label("solve_line")
    first = len(asm.code)
    centred_moments(asm)
    asm.sub("pp", "cxx", "cyy")
    asm.add("qq", "cxy", "cxy")
    vector(asm, "pp", "qq", "c2", "s2", "h")
    asm.inp("fl", "FLOOR")
    asm.shf("flu", "fl", -27, "b2")
    asm.mul("flu", "flu", "m0n", 22)
    asm.mul("flu", "flu", "m0n", 23)
    asm.addi("flu", "flu", GAP_ROUNDING)
    asm.sub("margin", "flu", "h")
    asm.bgez("margin", "solve_fail")

    next_iteration(asm)
    asm.ldi("k22", ONE_F22)
    asm.bltz("c2", "solve_steep")
    asm.add("vx", "k22", "c2")
    asm.add("vy", "s2", "R0")
    asm.jmp("solve_direction")
    asm.label("solve_steep")
    asm.add("vx", "s2", "R0")
    asm.sub("vy", "k22", "c2")
    asm.label("solve_direction")
    vector(asm, "vx", "vy", "LTX", "LTY", "tl")
    asm.neg("nb", "b")
    asm.shf("LMX", "mx", 19, "nb")
    asm.shf("LMY", "my", 19, "nb")
    # ty > 0 on both branches above, so only a tx that rounds below zero in 1.14 is
    # turned round, and the reported word keeps tx > 0, or tx = 0 and ty > 0
    asm.addi("txr", "LTX", 127)
    asm.bgez("txr", "solve_keep")
    asm.neg("LTX", "LTX")
    asm.neg("LTY", "LTY")
    asm.label("solve_keep")
    asm.ldi("FITOK", 1)
    reset_spread(asm)
    asm.end()

    asm.rename(first, len(asm.code), "_line")
    asm.label("solve_fail")
    asm.out("FAIL", "R0")
    asm.end()


def routine_replace(asm):
    asm.entry("REPLACE")
    asm.inp("found", "FOUND")
    asm.bnz("found", "place_stored")
    asm.inp("placed", "PLACED")
    asm.bnz("placed", "place_stored")
    # the model entry is read no earlier than the fifth instruction, which leaves the
    # engine two cycles after the request to capture it
    asm.inp("x4", "MCX4")
    asm.inp("y4", "MCY4")
    asm.jmp("place_point")
    asm.label("place_stored")
    asm.inp("x4", "PX4")
    asm.inp("y4", "PY4")
    asm.label("place_point")
    asm.inp("nz", "NZ")
    asm.inp("mode", "MODE")
    asm.inp("kind", "KIND")
    # the line centroid shares CA and CB, so both kinds start from the same offset
    asm.sub("dx", "x4", "CA")
    asm.sub("dy", "y4", "CB")
    asm.bnz("kind", "place_line")

    # CIRCLE
    vector(asm, "dx", "dy", "ux", "uy", "rho")
    asm.sub("r", "rho", "RAD")
    asm.bnz("mode", "place_circle_spread")
    asm.inp("mdx", "MDX")
    asm.inp("mdy", "MDY")
    asm.bnz("rho", "place_circle_unit")
    asm.shf("ux", "mdx", -16)
    asm.shf("uy", "mdy", -16)
    asm.label("place_circle_unit")
    asm.mul("ox", "RAD", "ux", 22)
    asm.mul("oy", "RAD", "uy", 22)
    asm.add("ncx", "CA", "ox")
    asm.add("ncy", "CB", "oy")
    geo_out(asm, "ncx", "ncy", "ux", "uy", "mdx", "mdy")
    asm.label("place_circle_spread")
    spread(asm, "nz", "r")
    asm.end()

    # LINE
    asm.label("place_line")
    line_residual(asm, None, None, "r", "dx", "dy")
    asm.bnz("mode", "place_line_spread")
    asm.mul("pta", "dx", "LTX", 22)
    asm.mul("ptb", "dy", "LTY", 22)
    asm.neg("ux", "LTY")
    asm.add("uy", "LTX", "R0")
    asm.add("pt", "pta", "ptb")
    asm.mul("ox", "pt", "LTX", 22)
    asm.mul("oy", "pt", "LTY", 22)
    asm.add("ncx", "LMX", "ox")
    asm.add("ncy", "LMY", "oy")
    geo_out(asm, "ncx", "ncy", "ux", "uy")
    asm.label("place_line_spread")
    spread(asm, "nz", "r")
    asm.end()


def routine_finish(asm):
    asm.entry("FINISH")
    asm.sub("spread", "RMAX", "RMIN")
    asm.max("spread", "spread", "R0")
    asm.shf("spread", "spread", 2)
    asm.out("RES3", "spread")
    asm.bz("FITOK", "finish_done")
    asm.inp("kind", "KIND")
    asm.bnz("kind", "finish_line")
    results_point(asm, "CA", "CB")
    asm.shf("dia", "RAD", 1)
    asm.out("RES2", "dia")
    asm.end()
    asm.label("finish_line")
    asm.mul("pna", "LMY", "LTX", 22)
    asm.mul("pnb", "LMX", "LTY", 22)
    asm.sub("pn", "pna", "pnb")
    asm.mul("ppx", "pn", "LTY", 22)
    asm.mul("ppy", "pn", "LTX", 22)
    asm.neg("ppx", "ppx")
    results_point(asm, "ppx", "ppy")
    asm.shf("dtx", "LTX", 8)
    asm.shf("dty", "LTY", 8)
    asm.out("DIR", "dtx", "dty")
    asm.label("finish_done")
    asm.end()


def build():
    asm = Assembler()
    routine_init(asm)
    routine_edge(asm)
    routine_solve(asm)
    routine_replace(asm)
    routine_finish(asm)
    return asm.resolve(), dict(asm.entries), dict(asm.names)


# SYSTEMVERILOG TABLES

def encode(instruction):
    imm = instruction["imm"] & 0xFFFFFF
    return ((OP[instruction["op"]] << 44) | (instruction["d"] << 39) | (instruction["a"] << 34)
            | (instruction["b"] << 29) | (instruction["c"] << 24) | imm)


def write_sv(path):
    code, entries, names = build()
    lines = []
    lines.append("// Fit engine microprogram and seed table, generated by model/fit_program.py; do not edit.")
    lines.append("module fit_microcode (")
    lines.append("  input  logic [8:0]  pc,")
    lines.append("  output logic [48:0] instruction,")
    lines.append("  input  logic [5:0]  seed_index,")
    lines.append("  output logic [22:0] seed_base,")
    lines.append("  output logic [17:0] seed_slope")
    lines.append(");")
    lines.append("")
    lines.append("  // PROGRAM")
    lines.append("  always_comb begin")
    lines.append("    case (pc)")
    for address, instruction in enumerate(code):
        lines.append("      9'd%d: instruction = 49'h%013x;  // %s" % (
            address, encode(instruction), describe(instruction)))
    lines.append("      default: instruction = 49'h0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  // SEED TABLE")
    lines.append("  always_comb begin")
    lines.append("    case (seed_index)")
    for k in range(len(SEED_SLOPE)):
        lines.append("      6'd%d: begin seed_base = 23'd%d; seed_slope = -18'sd%d; end" % (
            SEED_FIRST + k, SEED_BASE[k], -SEED_SLOPE[k]))
    lines.append("      default: begin seed_base = 23'd%d; seed_slope = 18'sd0; end" % SEED_BASE[0])
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return entries


def describe(instruction):
    op = instruction["op"]
    if op in BRANCHES:
        return "%s r%d -> %d" % (op, instruction["a"], instruction["imm"])
    if op == "IN":
        return "IN r%d <- %s" % (instruction["d"], IN_PORTS[instruction["imm"]])
    if op == "OUT":
        return "OUT %s <- r%d r%d" % (OUT_PORTS[instruction["imm"]], instruction["a"], instruction["b"])
    return "%s r%d r%d r%d r%d %d" % (op, instruction["d"], instruction["a"], instruction["b"],
                                      instruction["c"], instruction["imm"])


def write_entries(path, entries, registers):
    lines = ["// Fit engine routine entry points, generated by model/fit_program.py; do not edit.",
             "package fit_entries;",
             "  localparam int REGISTER_COUNT = %d;" % registers,
             "  localparam int SEED_FIRST_BASE = %d;" % SEED_BASE[0]]
    for name in ROUTINES:
        lines.append("  localparam logic [8:0] ENTRY_%s = 9'd%d;" % (name, entries[name]))
    for code, name in enumerate(OPCODES):
        lines.append("  localparam logic [4:0] OP_%s = 5'd%d;" % (name, code))
    for code, name in enumerate(IN_PORTS):
        lines.append("  localparam logic [4:0] IN_%s = 5'd%d;" % (name, code))
    for code, name in enumerate(OUT_PORTS):
        lines.append("  localparam logic [3:0] OUT_%s = 4'd%d;" % (name, code))
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    root = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    entries = write_sv(root + "/fit_microcode.sv")
    code, _, names = build()
    used = 1 + max(max(i[f] for f in ("d", "a", "b", "c") if not (f == "d" and i["op"] == "MAC")
                       and not (f == "b" and i["op"] == "MRD")) for i in code)
    write_entries(root + "/fit_entries.sv", entries, used)
    print("%d instructions, %d registers" % (len(code), used))
