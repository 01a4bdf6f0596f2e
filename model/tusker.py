from dataclasses import dataclass, field

from model.caliper import Caliper, Edge, measure
from model.fit import REGISTERS as FIT_REGISTERS, FitEngine
from model.frame import Frame, FrameParams

# REGISTER MAP
ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_CONFIG = 0x002
ADDR_FRAME = 0x003
ADDR_REF_X = 0x004
ADDR_REF_Y = 0x005
ADDR_TUKEY_C = 0x006
ADDR_TUKEY_RECIP = 0x007
ADDR_THRESHOLD = 0x008
ADDR_CALIPER_BASE = 0x100
ADDR_EDGE_BASE = 0x200

ID_BASE = 0x7C6E0000
REVISION = 0x40
STATUS_CLEAR_REFUSED = 1 << 2

CONFIG_REGISTERS = {
    ADDR_CONFIG: ("config", 0x00003F31),
    ADDR_FRAME: ("frame", 0x0FFF0FFF),
    ADDR_REF_X: ("ref_x", 0x0003FFFF),
    ADDR_REF_Y: ("ref_y", 0x0003FFFF),
    ADDR_TUKEY_C: ("tukey_c", 0x0000FFFF),
    ADDR_TUKEY_RECIP: ("tukey_recip", 0x0000FFFF),
    ADDR_THRESHOLD: ("threshold", 0x000FFFFF),
}

# REGISTER STATUS
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_REFUSED = 2

# COMMANDS AND RESULT HEADER
OPCODE_RUN = 0x1
FORMAT_CIRCLE = 0x1
FORMAT_LINE = 0x2
FORMAT_ERROR = 0xF
FLAG_FIT_FAILED = 1 << 0
FLAG_MOMENT_SATURATED = 1 << 1
FLAG_TILE_STREAM_ERROR = 1 << 2
FLAG_SAMPLES_SATURATED = 1 << 3
FLAG_MODEL_INVALID = 1 << 4
FLAG_BAD_COMMAND = 1 << 5


def header_word(format_code: int, tag: int, found: int, iterations_done: int, flags: int) -> int:
    iterations_field = max(iterations_done - 1, 0)
    return (format_code << 28 | tag << 16 | (found & 0xFF) << 8
            | iterations_field << 6 | flags)


@dataclass
class CaliperRecord:
    iteration: int
    index: int
    caliper: Caliper
    origin: tuple[int, int]
    edge: Edge


@dataclass
class RunRecord:
    command: int
    words: list[int]
    tile_requests: list[tuple[int, int]] = field(default_factory=list)
    calipers: list[CaliperRecord] = field(default_factory=list)


def fit_registers() -> dict[int, tuple[str, int]]:
    return dict(FIT_REGISTERS)


class Engine:
    def __init__(self, calipers: int = 32):
        self.calipers = calipers
        self.registers = {**CONFIG_REGISTERS, **fit_registers()}
        self.reset()
        self.frame: Frame | None = None

    def reset(self) -> None:
        self.values = {address: 0 for address in self.registers}
        self.entries = [[0, 0] for _ in range(self.calipers)]
        self.valid = [False] * self.calipers
        self.busy = False
        self.refused_sticky = False
        self.last_flags = 0
        self.points = [(0, 0, 0, 0)] * self.calipers
        self.run_count = 0

    # CONFIGURATION FIELDS
    @property
    def kind(self) -> int:
        return self.values[ADDR_CONFIG] & 1

    @property
    def iterations(self) -> int:
        return ((self.values[ADDR_CONFIG] >> 4) & 3) + 1

    @property
    def count(self) -> int:
        return (self.values[ADDR_CONFIG] >> 8) & 63

    @property
    def frame_size(self) -> tuple[int, int]:
        value = self.values[ADDR_FRAME]
        return value & 0xFFF, (value >> 16) & 0xFFF

    def model_valid(self) -> bool:
        count = self.count
        return 1 <= count <= self.calipers and all(self.valid[:count])

    def caliper(self, index: int) -> Caliper:
        return Caliper.from_words(*self.entries[index])

    def fit_config(self) -> dict[str, int]:
        config = {
            "kind": self.kind,
            "iterations": self.iterations,
            "count": self.count,
        }
        for address, (name, _) in self.registers.items():
            if address not in (ADDR_CONFIG, ADDR_FRAME, ADDR_THRESHOLD):
                config[name] = self.values[address]
        return config

    # REGISTER ACCESS
    def caliper_address(self, address: int) -> tuple[int, int] | None:
        offset = address - ADDR_CALIPER_BASE
        if 0 <= offset < 2 * self.calipers:
            return offset >> 1, offset & 1
        return None

    def edge_address(self, address: int) -> tuple[int, int] | None:
        offset = address - ADDR_EDGE_BASE
        if 0 <= offset < 2 * self.calipers:
            return offset >> 1, offset & 1
        return None

    def edge_word(self, index: int, word: int) -> int:
        x, y, found, weighted = self.points[index]
        value = self.run_count << 26
        if word == 0:
            value |= found << 31 | weighted << 30
        if found:
            value |= (y if word else x) & 0x3FFFF
        return value

    def write(self, address: int, data: int) -> int:
        data &= 0xFFFFFFFF
        if self.busy:
            self.refused_sticky = True
            return STATUS_BUSY

        if address == ADDR_STATUS:
            if data & STATUS_CLEAR_REFUSED:
                self.refused_sticky = False
            return STATUS_OK

        if address in self.registers:
            self.values[address] = data & self.registers[address][1]
            return STATUS_OK

        slot = self.caliper_address(address)
        if slot is None:
            return STATUS_REFUSED
        index, word = slot
        if word == 0:
            self.entries[index][0] = data
            self.valid[index] = False
            return STATUS_OK
        if not Caliper.from_words(self.entries[index][0], data).legal():
            self.valid[index] = False
            return STATUS_REFUSED
        self.entries[index][1] = data
        self.valid[index] = True
        return STATUS_OK

    def read(self, address: int) -> tuple[int, int]:
        if address == ADDR_ID:
            return ID_BASE + self.calipers, STATUS_OK
        if address == ADDR_STATUS:
            value = (int(self.busy) | int(self.model_valid()) << 1
                     | int(self.refused_sticky) << 2 | self.last_flags << 8 | REVISION << 24)
            return value, STATUS_OK
        if address in self.registers:
            return self.values[address], STATUS_OK
        edge = self.edge_address(address)
        if edge is not None:
            if self.busy:
                return 0, STATUS_BUSY
            return self.edge_word(*edge), STATUS_OK
        slot = self.caliper_address(address)
        if slot is None:
            return 0, STATUS_REFUSED
        index, word = slot
        return self.entries[index][word], STATUS_OK

    # FRAME
    def load_frame(self, words: list[int]) -> None:
        self.frame = Frame(FrameParams.from_words(words))

    # COMMANDS
    def command(self, word: int) -> RunRecord:
        opcode = word >> 28
        tag = word & 0xFF
        if opcode != OPCODE_RUN:
            return self.finish(word, [header_word(FORMAT_ERROR, tag, 0, 1, FLAG_BAD_COMMAND)])
        if not self.model_valid():
            return self.finish(word, [header_word(FORMAT_ERROR, tag, 0, 1, FLAG_MODEL_INVALID)])
        return self.run(word, tag)

    def finish(self, word: int, words: list[int], record: RunRecord | None = None) -> RunRecord:
        self.last_flags = words[0] & 0x3F
        if record is None:
            record = RunRecord(word, words)
        record.words = words
        return record

    def run(self, word: int, tag: int) -> RunRecord:
        if self.frame is None:
            raise RuntimeError("RUN before any frame was loaded")
        record = RunRecord(word, [])
        self.run_count = (self.run_count + 1) & 15
        fit = FitEngine(self.fit_config())
        frame_width, frame_height = self.frame_size
        threshold = self.values[ADDR_THRESHOLD]
        samples_saturated = False

        for iteration in range(self.iterations):
            fit.start_iteration(iteration)
            for index in range(self.count):
                model_caliper = self.caliper(index)
                if iteration == 0:
                    caliper = model_caliper
                else:
                    cx, cy, dx, dy = fit.replace(index, self.model_entry(index))
                    caliper = model_caliper.placed(cx, cy, dx, dy)

                origin = caliper.tile_origin(frame_width, frame_height)
                record.tile_requests.append(origin)
                tile = self.frame.tile_lanes(*origin)
                edge = measure(caliper, tile, origin, threshold)
                samples_saturated |= edge.saturated
                record.calipers.append(CaliperRecord(iteration, index, caliper, origin, edge))
                fit.add_edge(index, edge.found, edge.x, edge.y, edge.saturated)

            if not fit.solve():
                break

        # The edge store ends the run holding the last iteration's points, because the final pass
        # writes no re-placed centre back.
        self.points = [(entry.x, entry.y, entry.found, entry.nonzero) for entry in fit.store[:self.calipers]]

        body, failed, moment_saturated, found, iterations_done = fit.results()
        flags = (int(failed) * FLAG_FIT_FAILED
                 | int(moment_saturated) * FLAG_MOMENT_SATURATED
                 | int(samples_saturated) * FLAG_SAMPLES_SATURATED)
        format_code = FORMAT_LINE if self.kind else FORMAT_CIRCLE
        header = header_word(format_code, tag, found, iterations_done, flags)
        return self.finish(word, [header, *body], record)

    def model_entry(self, index: int) -> tuple:
        caliper = self.caliper(index)
        return (caliper.cx, caliper.cy, caliper.dx, caliper.dy,
                caliper.length, caliper.width, caliper.polarity)
