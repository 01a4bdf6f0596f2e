#!/usr/bin/env python3
import math
import sys

# OPCODES
OPCODES = [
    "END", "ADD", "SUB", "MAX", "MIN", "ADDI", "CLS", "IN", "OUT",
    "BZ", "BNZ", "BLTZ", "BGEZ", "JMP", "RCP",
    "MUL", "SHF", "MRD", "MAC", "SEED",
]
OP = {name: code for code, name in enumerate(OPCODES)}
BACK_END = {"MUL", "SHF", "MRD", "MAC", "SEED"}
BRANCHES = {"BZ", "BNZ", "BLTZ", "BGEZ", "JMP"}

# PORTS
IN_PORTS = ["PX", "PY", "FOUND", "PLACED", "NZ", "MCX", "MCY", "MDX", "MDY",
            "REFX", "REFY", "RECIP", "FLOOR", "ITER", "KIND", "MODE"]
OUT_PORTS = ["NZ", "PLACE", "GEO_C", "GEO_D", "RES0", "RES1", "RES2", "RES3",
             "DIR", "FAIL"]
IN_PORT = {name: code for code, name in enumerate(IN_PORTS)}
OUT_PORT = {name: code for code, name in enumerate(OUT_PORTS)}

ROUTINES = ["INIT", "EDGE", "SOLVE", "REPLACE", "FINISH"]

REGISTERS = 32
PERSISTENT = ["CA", "CB", "RAD", "LTY", "RMAX", "RMIN", "NZC", "BND", "Z0", "ZB"]
# circle and line never run in the same run, so the line centroid shares CA/CB
ALIAS = {"LMX": "CA", "LMY": "CB", "LTX": "RAD"}

WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
ONE_F20 = 1 << 20
ONE_F22 = 1 << 22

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

    def allocate(self):
        # linear scan per routine; the code only jumps forward, so the span from first
        # to last mention covers every path on which a temporary is live
        fields = ("d", "a", "b", "c")
        bounds = sorted(self.entries.values()) + [len(self.code)]
        self.temporaries = 0
        for start, stop in zip(bounds[:-1], bounds[1:]):
            spans = {}
            for index in range(start, stop):
                instruction = self.code[index]
                for field in fields:
                    name = instruction[field]
                    if isinstance(name, str):
                        name = ALIAS.get(name, name)
                        instruction[field] = name
                        if name not in self.names:
                            first, _ = spans.get(name, (index, index))
                            spans[name] = (first, index)
            free = list(range(len(self.names), REGISTERS))
            active = []
            mapping = {}
            for name, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
                for other in list(active):
                    if spans[other][1] < first:
                        active.remove(other)
                        free.append(mapping[other])
                if not free:
                    raise ValueError("register file full at %s, live: %s" % (name, " ".join(active)))
                free.sort()
                mapping[name] = free.pop(0)
                active.append(name)
                self.temporaries = max(self.temporaries, len(active))
            for index in range(start, stop):
                instruction = self.code[index]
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
    def cls(self, d, a): self.emit("CLS", d, a)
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
    def seed(self, d, a): self.emit("SEED", d, a)

    def resolve(self):
        self.allocate()
        for instruction in self.code:
            if instruction["op"] in BRANCHES:
                instruction["imm"] = self.labels[instruction["target"]]
        self.check()
        return self.code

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

def vector(asm, vx, vy, ux, uy, length, exponent):
    tag = asm.tag()
    asm.neg(tag + "vn", vx)
    asm.max(tag + "vax", vx, tag + "vn")
    asm.neg(tag + "vn", vy)
    asm.max(tag + "vay", vy, tag + "vn")
    asm.max(tag + "vm", tag + "vax", tag + "vay")
    asm.cls(tag + "vs", tag + "vm")
    asm.addi(tag + "vs", tag + "vs", -1)
    asm.neg(tag + "vns", tag + "vs")
    asm.shf(tag + "vnx", vx, 0, tag + "vns")
    asm.shf(tag + "vny", vy, 0, tag + "vns")
    asm.mul(tag + "vqa", tag + "vnx", tag + "vnx", 23)
    asm.mul(tag + "vqb", tag + "vny", tag + "vny", 23)
    asm.add(tag + "vq", tag + "vqa", tag + "vqb")
    asm.cls(tag + "vt", tag + "vq")
    asm.addi(tag + "vt", tag + "vt", -1)
    asm.ldi(tag + "vone", 1)
    asm.min(tag + "vj", tag + "vt", tag + "vone")
    asm.add(tag + "vj2", tag + "vj", tag + "vj")
    asm.neg(tag + "vj2", tag + "vj2")
    asm.shf(tag + "vqn", tag + "vq", 0, tag + "vj2")
    newton(asm, tag + "vqn", tag + "vy1")
    asm.neg(tag + "vnj", tag + "vj")
    asm.mul(ux, tag + "vnx", tag + "vy1", 22, tag + "vnj")
    asm.mul(uy, tag + "vny", tag + "vy1", 22, tag + "vnj")
    asm.mul(length, tag + "vqn", tag + "vy1", 23)
    asm.add(exponent, tag + "vj", tag + "vs")


def newton(asm, qn, y1):
    tag = asm.tag()
    asm.seed(tag + "ny0", qn)
    asm.mul(tag + "nsq", tag + "ny0", tag + "ny0", 22)
    asm.mul(tag + "nqy", qn, tag + "nsq", 23)
    asm.ldi(tag + "nthree", 3 * ONE_F20)
    asm.sub(tag + "ntt", tag + "nthree", tag + "nqy")
    asm.mul(y1, tag + "ny0", tag + "ntt", 21)


def square_root(asm, q, root, exponent):
    tag = asm.tag()
    asm.cls(tag + "sc", q)
    asm.addi(tag + "sc", tag + "sc", -1)
    asm.shf(tag + "sk", tag + "sc", 1)
    asm.max(exponent, tag + "sk", "R0")
    asm.add(tag + "sk2", exponent, exponent)
    asm.neg(tag + "sk2", tag + "sk2")
    asm.shf(tag + "sqn", q, 0, tag + "sk2")
    newton(asm, tag + "sqn", tag + "sy1")
    asm.mul(root, tag + "sqn", tag + "sy1", 23)


def tukey(asm, r, w):
    tag = asm.tag()
    asm.inp(tag + "trc", "RECIP")
    asm.mul(tag + "tu", r, tag + "trc", 4)
    asm.mul(tag + "tu2", tag + "tu", tag + "tu", 20)
    asm.ldi(tag + "tone", ONE_F20)
    asm.sub(tag + "tt", tag + "tone", tag + "tu2")
    asm.max(tag + "tt", tag + "tt", "R0")
    asm.mul(w, tag + "tt", tag + "tt", 24)


def circle_offset(asm, x, y, dx, dy):
    tag = asm.tag()
    asm.shf(tag + "x4", x, -2)
    asm.shf(tag + "y4", y, -2)
    asm.sub(dx, tag + "x4", "CA")
    asm.sub(dy, tag + "y4", "CB")


def line_residual(asm, x, y, r, dx, dy):
    tag = asm.tag()
    asm.shf(tag + "x4", x, -2)
    asm.shf(tag + "y4", y, -2)
    asm.sub(dx, tag + "x4", "LMX")
    asm.sub(dy, tag + "y4", "LMY")
    asm.mul(tag + "lra", dy, "LTX", 22)
    asm.mul(tag + "lrb", dx, "LTY", 22)
    asm.sub(r, tag + "lra", tag + "lrb")


def results_point(asm, px, py):
    tag = asm.tag()
    asm.shf(tag + "rpx", px, 2)
    asm.shf(tag + "rpy", py, 2)
    asm.inp(tag + "rrx", "REFX")
    asm.inp(tag + "rry", "REFY")
    asm.add(tag + "rpx", tag + "rpx", tag + "rrx")
    asm.add(tag + "rpy", tag + "rpy", tag + "rry")
    asm.out("RES0", tag + "rpx")
    asm.out("RES1", tag + "rpy")


def reset_spread(asm):
    asm.ldi("RMAX", WORD_MIN)
    asm.ldi("RMIN", WORD_MAX)


def sign_to_model(asm, vx, vy):
    tag = asm.tag()
    asm.inp(tag + "gmx", "MDX")
    asm.inp(tag + "gmy", "MDY")
    asm.mul(tag + "gda", vx, tag + "gmx", 8)
    asm.mul(tag + "gdb", vy, tag + "gmy", 8)
    asm.add(tag + "gdot", tag + "gda", tag + "gdb")
    keep = asm.new_label(tag + "keep")
    asm.bgez(tag + "gdot", keep)
    asm.neg(vx, vx)
    asm.neg(vy, vy)
    asm.label(keep)


def geo_out(asm, cx4, cy4, ux, uy):
    tag = asm.tag()
    asm.shf(tag + "gcx", cx4, 2)
    asm.shf(tag + "gcy", cy4, 2)
    asm.out("PLACE", tag + "gcx", tag + "gcy")
    asm.inp(tag + "grx", "REFX")
    asm.inp(tag + "gry", "REFY")
    asm.add(tag + "gcx", tag + "gcx", tag + "grx")
    asm.add(tag + "gcy", tag + "gcy", tag + "gry")
    asm.out("GEO_C", tag + "gcx", tag + "gcy")
    asm.shf(tag + "gdx", ux, 16)
    asm.shf(tag + "gdy", uy, 16)
    asm.out("GEO_D", tag + "gdx", tag + "gdy")


# ROUTINES

def routine_init(asm):
    asm.entry("INIT")
    reset_spread(asm)
    asm.ldi("NZC", 0)
    asm.ldi("BND", 0)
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
    asm.inp("kind", "KIND")
    asm.bnz("kind", "edge_line")
    circle_offset(asm, "x", "y", "dx", "dy")
    vector(asm, "dx", "dy", "ux", "uy", "len", "lex")
    asm.shf("rho", "len", -2, "lex")
    asm.sub("r", "rho", "RAD")
    asm.jmp("edge_tukey")
    asm.label("edge_line")
    line_residual(asm, "x", "y", "r", "dx", "dy")
    asm.label("edge_tukey")
    tukey(asm, "r", "w")

    asm.label("edge_accumulate")
    asm.bz("w", "edge_zero")
    asm.out("NZ", "w")
    asm.mul("xx", "x", "x", 12)
    asm.mul("yy", "y", "y", 12)
    asm.add("z", "xx", "yy")
    asm.bnz("NZC", "edge_offset")
    asm.add("Z0", "z", "R0")
    asm.label("edge_offset")
    asm.addi("NZC", "NZC", 1)
    asm.sub("z", "z", "Z0")
    asm.neg("zn", "z")
    asm.max("zn", "z", "zn")
    asm.max("ZB", "ZB", "zn")
    asm.neg("xn", "x")
    asm.max("ax", "x", "xn")
    asm.neg("yn", "y")
    asm.max("ay", "y", "yn")
    asm.max("BND", "BND", "ax")
    asm.max("BND", "BND", "ay")
    asm.mul("wx", "w", "x", 16)
    asm.mul("wy", "w", "y", 16)
    asm.ldi("one", 1)
    asm.mac(0, "w", "one")
    asm.mac(1, "wx", "one")
    asm.mac(2, "wy", "one")
    asm.mac(3, "wx", "x")
    asm.mac(4, "wx", "y")
    asm.mac(5, "wy", "y")
    asm.mac(6, "w", "z")
    asm.mac(7, "wx", "z")
    asm.mac(8, "wy", "z")
    asm.end()

    asm.label("edge_zero")
    asm.out("NZ", "R0")
    asm.end()


def routine_solve(asm):
    asm.entry("SOLVE")
    asm.inp("kind", "KIND")
    asm.ldi("need", 3)
    asm.sub("need", "need", "kind")
    asm.sub("spare", "NZC", "need")
    asm.cls("b", "BND")
    asm.cls("bz", "ZB")
    asm.ldi("NZC", 0)
    asm.ldi("BND", 0)
    asm.ldi("ZB", 0)
    asm.bltz("spare", "solve_fail")

    # weight sum
    asm.mrd("m0", 0, 0)
    asm.cls("n0", "m0")
    asm.neg("nn0", "n0")
    asm.shf("m0n", "m0", 0, "nn0")
    asm.rcp("rw", "m0n")

    # block exponent from the largest coordinate
    asm.ldi("k23", 23)
    asm.sub("b", "k23", "b")
    asm.sub("bz", "k23", "bz")
    asm.add("b2", "b", "b")
    asm.sub("t1", "b", "n0")
    asm.sub("t2", "b2", "n0")

    # means
    asm.mrd("a1", 1, -15, "t1")
    asm.mrd("a2", 2, -15, "t1")
    asm.mrd("a3", 3, -15, "t2")
    asm.mrd("a4", 4, -15, "t2")
    asm.mrd("a5", 5, -15, "t2")
    asm.mul("mx", "a1", "rw", 22)
    asm.mul("my", "a2", "rw", 22)
    asm.mul("e3", "a3", "rw", 22)
    asm.mul("e4", "a4", "rw", 22)
    asm.mul("e5", "a5", "rw", 22)

    # centred second moments
    asm.mul("pxx", "mx", "mx", 21)
    asm.mul("pxy", "mx", "my", 21)
    asm.mul("pyy", "my", "my", 21)
    asm.sub("cxx", "e3", "pxx")
    asm.sub("cxy", "e4", "pxy")
    asm.sub("cyy", "e5", "pyy")

    asm.bz("kind", "solve_circle")

    # LINE
    asm.sub("pp", "cxx", "cyy")
    asm.add("qq", "cxy", "cxy")
    vector(asm, "pp", "qq", "c2", "s2", "hl", "hx")
    asm.shf("h", "hl", -2, "hx")
    asm.inp("fl", "FLOOR")
    asm.shf("flu", "fl", -27, "b2")
    asm.sub("margin", "flu", "h")
    asm.bgez("margin", "solve_fail")

    asm.ldi("k22", ONE_F22)
    asm.bltz("c2", "solve_steep")
    asm.add("vx", "k22", "c2")
    asm.add("vy", "s2", "R0")
    asm.jmp("solve_direction")
    asm.label("solve_steep")
    asm.add("vx", "s2", "R0")
    asm.sub("vy", "k22", "c2")
    asm.label("solve_direction")
    vector(asm, "vx", "vy", "LTX", "LTY", "tl", "tx")
    asm.bltz("LTX", "solve_flip")
    asm.bnz("LTX", "solve_keep")
    asm.bgez("LTY", "solve_keep")
    asm.label("solve_flip")
    asm.neg("LTX", "LTX")
    asm.neg("LTY", "LTY")
    asm.label("solve_keep")

    asm.neg("nb", "b")
    asm.shf("LMX", "mx", 19, "nb")
    asm.shf("LMY", "my", 19, "nb")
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
    reset_spread(asm)
    asm.end()

    asm.label("solve_circle")
    # CIRCLE
    # z carries its own exponent bz, so the third-order terms keep their precision
    # when z hardly varies (reference near the centre, narrow arcs)
    asm.sub("tz0", "bz", "n0")
    asm.add("tz1", "tz0", "b")
    asm.mrd("a6", 6, 1, "tz0")
    asm.mrd("a7", 7, -15, "tz1")
    asm.mrd("a8", 8, -15, "tz1")
    asm.mul("mz", "a6", "rw", 22)
    asm.mul("e7", "a7", "rw", 22)
    asm.mul("e8", "a8", "rw", 22)
    asm.mul("pxz", "mx", "mz", 21)
    asm.mul("pyz", "my", "mz", 21)
    asm.sub("cxz", "e7", "pxz")
    asm.sub("cyz", "e8", "pyz")

    # rescale the second-order terms by 4**g and the third-order terms by 2**h
    asm.neg("sa", "cxy")
    asm.max("sa", "sa", "cxy")
    asm.max("sa", "sa", "cxx")
    asm.max("sa", "sa", "cyy")
    asm.cls("sg", "sa")
    asm.addi("sg", "sg", -3)
    asm.shf("sg", "sg", 1)
    asm.max("sg", "sg", "R0")
    asm.add("sg2", "sg", "sg")
    asm.neg("nsg2", "sg2")
    asm.shf("sxx", "cxx", 0, "nsg2")
    asm.shf("sxy", "cxy", 0, "nsg2")
    asm.shf("syy", "cyy", 0, "nsg2")
    asm.neg("sh", "cxz")
    asm.max("sh", "sh", "cxz")
    asm.max("sh", "sh", "cyz")
    asm.neg("e7", "cyz")
    asm.max("sh", "sh", "e7")
    asm.cls("sh", "sh")
    asm.addi("sh", "sh", -2)
    asm.max("sh", "sh", "R0")
    asm.neg("nsh", "sh")
    asm.shf("sxz", "cxz", 0, "nsh")
    asm.shf("syz", "cyz", 0, "nsh")

    asm.mul("da", "sxx", "syy", 20)
    asm.mul("db", "sxy", "sxy", 20)
    asm.sub("det", "da", "db")
    # floor in the second-order unit
    asm.inp("flc", "FLOOR")
    asm.shf("fluc", "flc", -27, "b2")
    asm.shf("sfl", "fluc", 0, "nsg2")
    asm.mul("fsq", "sfl", "sfl", 20)
    asm.sub("margin", "fsq", "det")
    asm.bgez("margin", "solve_fail")

    asm.cls("nd", "det")
    asm.neg("nnd", "nd")
    asm.shf("dn", "det", 0, "nnd")
    asm.rcp("rd", "dn")
    asm.mul("naa", "syy", "sxz", 22)
    asm.mul("nab", "sxy", "syz", 22)
    asm.mul("nba", "sxx", "syz", 22)
    asm.mul("nbb", "sxy", "sxz", 22)
    asm.sub("na", "naa", "nab")
    asm.sub("nb2", "nba", "nbb")

    # centre shift 10 + 2b + h - nd - 2g - bz
    asm.add("cs", "b2", "sh")
    asm.sub("cs", "cs", "nd")
    asm.sub("cs", "cs", "sg2")
    asm.sub("cs", "cs", "bz")
    asm.mul("ca", "na", "rd", 10, "cs")
    asm.mul("cb", "nb2", "rd", 10, "cs")

    asm.sub("dxm", "mx", "ca")
    asm.sub("dym", "my", "cb")
    asm.mul("r2a", "dxm", "dxm", 23)
    asm.mul("r2b", "dym", "dym", 23)
    asm.add("tr", "cxx", "cyy")
    asm.shf("tr", "tr", 2)
    asm.add("r2", "r2a", "r2b")
    asm.add("r2", "r2", "tr")
    square_root(asm, "r2", "root", "rk")
    asm.sub("rkb", "rk", "b")
    asm.shf("RAD", "root", 17, "rkb")
    asm.neg("nbc", "b")
    asm.shf("CA", "ca", 19, "nbc")
    asm.shf("CB", "cb", 19, "nbc")

    results_point(asm, "CA", "CB")
    asm.shf("dia", "RAD", 1)
    asm.out("RES2", "dia")
    reset_spread(asm)
    asm.end()

    asm.label("solve_fail")
    asm.out("FAIL", "R0")
    asm.end()


def routine_replace(asm):
    asm.entry("REPLACE")
    asm.inp("found", "FOUND")
    asm.bnz("found", "place_stored")
    asm.inp("placed", "PLACED")
    asm.bnz("placed", "place_stored")
    asm.inp("x", "MCX")
    asm.inp("y", "MCY")
    asm.jmp("place_point")
    asm.label("place_stored")
    asm.inp("x", "PX")
    asm.inp("y", "PY")
    asm.label("place_point")
    asm.inp("nz", "NZ")
    asm.inp("kind", "KIND")
    asm.bnz("kind", "place_line")

    # CIRCLE
    circle_offset(asm, "x", "y", "dx", "dy")
    vector(asm, "dx", "dy", "ux", "uy", "len", "lex")
    asm.shf("rho", "len", -2, "lex")
    asm.sub("r", "rho", "RAD")
    asm.bz("nz", "place_circle_skip")
    asm.max("RMAX", "RMAX", "r")
    asm.min("RMIN", "RMIN", "r")
    asm.label("place_circle_skip")
    asm.inp("mode", "MODE")
    asm.bnz("mode", "place_done")
    asm.bnz("len", "place_circle_unit")
    asm.inp("ux", "MDX")
    asm.inp("uy", "MDY")
    asm.shf("ux", "ux", -16)
    asm.shf("uy", "uy", -16)
    asm.label("place_circle_unit")
    asm.mul("ox", "RAD", "ux", 22)
    asm.mul("oy", "RAD", "uy", 22)
    asm.add("ncx", "CA", "ox")
    asm.add("ncy", "CB", "oy")
    sign_to_model(asm, "ux", "uy")
    geo_out(asm, "ncx", "ncy", "ux", "uy")
    asm.end()

    # LINE
    asm.label("place_line")
    line_residual(asm, "x", "y", "r", "dx", "dy")
    asm.bz("nz", "place_line_skip")
    asm.max("RMAX", "RMAX", "r")
    asm.min("RMIN", "RMIN", "r")
    asm.label("place_line_skip")
    asm.inp("mode", "MODE")
    asm.bnz("mode", "place_done")
    asm.mul("pta", "dx", "LTX", 22)
    asm.mul("ptb", "dy", "LTY", 22)
    asm.add("pt", "pta", "ptb")
    asm.mul("ox", "pt", "LTX", 22)
    asm.mul("oy", "pt", "LTY", 22)
    asm.add("ncx", "LMX", "ox")
    asm.add("ncy", "LMY", "oy")
    asm.neg("ux", "LTY")
    asm.add("uy", "LTX", "R0")
    sign_to_model(asm, "ux", "uy")
    geo_out(asm, "ncx", "ncy", "ux", "uy")
    asm.label("place_done")
    asm.end()


def routine_finish(asm):
    asm.entry("FINISH")
    asm.sub("spread", "RMAX", "RMIN")
    asm.max("spread", "spread", "R0")
    asm.shf("spread", "spread", 2)
    asm.out("RES3", "spread")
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


def write_entries(path, entries):
    lines = ["// Fit engine routine entry points, generated by model/fit_program.py; do not edit.",
             "package fit_entries;"]
    for name in ROUTINES:
        lines.append("  localparam logic [8:0] ENTRY_%s = 9'd%d;" % (name, entries[name]))
    for code, name in enumerate(OPCODES):
        lines.append("  localparam logic [4:0] OP_%s = 5'd%d;" % (name, code))
    for code, name in enumerate(IN_PORTS):
        lines.append("  localparam logic [3:0] IN_%s = 4'd%d;" % (name, code))
    for code, name in enumerate(OUT_PORTS):
        lines.append("  localparam logic [3:0] OUT_%s = 4'd%d;" % (name, code))
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    root = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    entries = write_sv(root + "/fit_microcode.sv")
    write_entries(root + "/fit_entries.sv", entries)
    code, _, names = build()
    print("%d instructions, %d registers" % (len(code), len(names)))
