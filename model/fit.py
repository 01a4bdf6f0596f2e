try:
    from . import fit_program as program
except ImportError:
    import fit_program as program

WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
REL_MAX = (1 << 17) - 1
FRAME_MAX = (1 << 18) - 1

# fit registers by ring address: (name, read mask), reset value 0
REGISTERS = {
    0x009: ("fit_floor", 0x00FFFFFF),
}

CODE, ENTRIES, NAMES = program.build()


def saturate(value, low=WORD_MIN, high=WORD_MAX):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_round(value, shift):
    shift = max(-24, min(47, shift))
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value < 0:
        return (value + half - 1) >> shift
    return (value + half) >> shift


def magnitude_bits(a, b):
    return (abs(a) | abs(b)).bit_length()


def reciprocal(value):
    if value <= 0:
        return WORD_MAX
    quotient = (1 << 45) // value
    if quotient > (1 << 24) - 2:
        return WORD_MAX
    return (quotient + 1) >> 1


def seed(value):
    if value < (1 << 21):
        return program.SEED_BASE[0]
    index = (value >> 17) & 63
    fraction = value & ((1 << 17) - 1)
    k = index - program.SEED_FIRST
    return shift_round((program.SEED_BASE[k] << 17) + program.SEED_SLOPE[k] * fraction, 17)


class Entry:
    def __init__(self):
        self.x = 0
        self.y = 0
        self.found = 0
        self.placed = 0
        self.nonzero = 0


class FitEngine:
    def __init__(self, regs: dict):
        self.kind = regs.get("kind", 0) & 1
        self.iterations = regs.get("iterations", 1)
        self.count = regs.get("count", 1)
        self.ref_x = regs.get("ref_x", 0)
        self.ref_y = regs.get("ref_y", 0)
        self.tukey_recip = regs.get("tukey_recip", 0) & 0xFFFF
        self.floor = regs.get("fit_floor", 0) & 0xFFFFFF
        self.start_run()

    # RUN STATE
    def start_run(self):
        self.registers = [0] * program.REGISTERS
        self.moments = [0] * 9
        self.store = [Entry() for _ in range(64)]
        self.results_words = [0, 0, 0, 0]
        self.failed = False
        self.saturated = False
        self.samples_saturated = False
        self.found_count = 0
        self.edges = 0
        self.iteration = 0
        self.iterations_done = 0
        self.stopped = False
        self.geo = None
        self.index = 0
        self.model = (0, 0, 0, 0)
        self.final_pass = 0
        self.run("INIT")

    def start_iteration(self, n: int) -> None:
        if n == 0:
            self.start_run()
        self.iteration = n
        self.edges = 0
        self.found_count = 0

    def add_edge(self, index: int, found: bool, x: int, y: int, saturated: bool) -> None:
        entry = self.store[index]
        self.samples_saturated |= bool(saturated)
        self.edges += 1
        entry.nonzero = 0
        if found:
            relative_x = x - self.ref_x
            relative_y = y - self.ref_y
            entry.x = saturate(relative_x, -REL_MAX, REL_MAX)
            entry.y = saturate(relative_y, -REL_MAX, REL_MAX)
            if entry.x != relative_x or entry.y != relative_y:
                self.saturated = True
            entry.found = 1
            entry.placed = 0
            self.found_count += 1
            self.index = index
            self.run("EDGE")
        else:
            entry.found = 0

    def solve(self) -> bool:
        self.failed = False
        self.iterations_done = self.iteration + 1
        self.run("SOLVE")
        for m in range(9):
            self.moments[m] = 0
        if self.failed:
            self.stopped = True
            self.run("FINISH")
            return False
        if self.iteration + 1 >= self.iterations:
            self.stopped = True
            self.final_pass = 1
            for index in range(self.count):
                self.index = index
                self.run("REPLACE")
            self.final_pass = 0
            self.run("FINISH")
        return True

    def replace(self, index: int, model_entry: tuple) -> tuple:
        self.index = index
        self.model = tuple(model_entry[:4])
        self.geo = None
        self.run("REPLACE")
        return self.geo

    def results(self) -> tuple:
        words = [word & 0xFFFFFFFF for word in self.results_words]
        return (words, self.failed, self.saturated, self.found_count, self.iterations_done)

    # PORTS
    def read_port(self, port):
        entry = self.store[self.index]
        name = program.IN_PORTS[port]
        if name == "PX":
            return entry.x
        if name == "PY":
            return entry.y
        if name == "PX4":
            return entry.x * 4
        if name == "PY4":
            return entry.y * 4
        if name == "FOUND":
            return entry.found
        if name == "PLACED":
            return entry.placed
        if name == "NZ":
            return entry.nonzero
        if name == "MCX4":
            return saturate(self.model[0] - self.ref_x, -REL_MAX, REL_MAX) * 4
        if name == "MCY4":
            return saturate(self.model[1] - self.ref_y, -REL_MAX, REL_MAX) * 4
        if name == "MDX":
            return signed(self.model[2], 8)
        if name == "MDY":
            return signed(self.model[3], 8)
        if name == "REFX":
            return self.ref_x
        if name == "REFY":
            return self.ref_y
        if name == "RECIP":
            return self.tukey_recip
        if name == "FLOOR":
            return min(self.floor, WORD_MAX)
        if name == "ITER":
            return self.iteration
        if name == "KIND":
            return self.kind
        if name == "NEED":
            return 3 - self.kind
        return self.final_pass

    def write_port(self, port, a, b):
        entry = self.store[self.index]
        name = program.OUT_PORTS[port]
        if name == "NZ":
            entry.nonzero = int(a != 0)
        elif name == "PLACE":
            entry.x = saturate(a, -REL_MAX, REL_MAX)
            entry.y = saturate(b, -REL_MAX, REL_MAX)
            entry.placed = 1
            entry.found = 0
            entry.nonzero = 0
        elif name == "GEO_C":
            self.geo_centre = (saturate(a, 0, FRAME_MAX), saturate(b, 0, FRAME_MAX))
        elif name == "GEO_D":
            self.geo = self.geo_centre + (saturate(a, -128, 127), saturate(b, -128, 127))
        elif name.startswith("RES"):
            self.results_words[int(name[3])] = a
        elif name == "DIR":
            self.results_words[2] = ((saturate(a, -32768, 32767) & 0xFFFF) << 16) | (
                saturate(b, -32768, 32767) & 0xFFFF)
        elif name == "FAIL":
            self.failed = True

    # INTERPRETER
    def run(self, routine):
        r = self.registers
        pc = ENTRIES[routine]
        while True:
            instruction = CODE[pc]
            op = instruction["op"]
            d = instruction["d"]
            a = r[instruction["a"]]
            b = r[instruction["b"]]
            c = signed(r[instruction["c"]], 8)
            imm = instruction["imm"]
            pc += 1
            result = None
            if op == "END":
                return
            if op == "ADD":
                result = saturate(a + b)
            elif op == "SUB":
                result = saturate(a - b)
            elif op == "MAX":
                result = max(a, b)
            elif op == "MIN":
                result = min(a, b)
            elif op == "AMAX":
                result = saturate(max(a, abs(b)))
            elif op == "ADDI":
                result = saturate(a + imm)
            elif op == "NRM":
                result = magnitude_bits(a, b) - 22
            elif op == "NRM2":
                result = -((23 - magnitude_bits(a, b)) >> 1)
            elif op == "IN":
                result = self.read_port(imm)
            elif op == "OUT":
                self.write_port(imm, a, b)
            elif op == "BZ":
                pc = imm if a == 0 else pc
            elif op == "BNZ":
                pc = imm if a != 0 else pc
            elif op == "BLTZ":
                pc = imm if a < 0 else pc
            elif op == "BGEZ":
                pc = imm if a >= 0 else pc
            elif op == "JMP":
                pc = imm
            elif op == "RCP":
                result = reciprocal(b)
            elif op == "MUL":
                result = saturate(shift_round(a * b, imm + c))
            elif op == "SHF":
                result = saturate(shift_round(a, imm + c))
            elif op == "MRD":
                result = saturate(shift_round(self.moments[instruction["b"]], imm + c))
            elif op == "MAC":
                value = self.moments[d] + a * b
                self.moments[d] = signed(value, 48)
            elif op == "SEED":
                result = saturate(seed(a))
            if result is not None and d != 0:
                r[d] = result
