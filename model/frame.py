from dataclasses import dataclass

KIND_CIRCLE = 0
KIND_LINE = 1

HASH_MULTIPLIER_1 = 0x2C1B3C6D
HASH_MULTIPLIER_2 = 0x297A2D39


def low32(value: int) -> int:
    return value - ((value >> 32) << 32)


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class FrameParams:
    kind: int = KIND_CIRCLE
    blur: int = 0               # ramp width B in pixels
    noise: int = 0              # amplitude A in grey levels
    origin_x: int = 0           # circle centre or point on the line, 1/64 px
    origin_y: int = 0
    radius: int = 0             # circle, 1/64 px
    normal_x: int = 16384       # line, signed 1/16384
    normal_y: int = 0
    background: int = 3800
    foreground: int = 300
    dust_x: int = 0
    dust_y: int = 0
    dust_size: int = 0
    seed: int = 0
    width: int = 1024
    height: int = 1024

    def words(self) -> list[int]:
        shape = (self.radius & 0xFFFFF if self.kind == KIND_CIRCLE
                 else (self.normal_x & 0xFFFF) | (self.normal_y & 0xFFFF) << 16)
        return [
            self.kind | self.blur << 8 | self.noise << 16,
            self.origin_x & 0xFFFFFFFF,
            self.origin_y & 0xFFFFFFFF,
            shape,
            self.background | self.foreground << 16,
            self.dust_x | self.dust_y << 12 | self.dust_size << 24,
            self.seed & 0xFFFFFFFF,
            self.width | self.height << 16,
        ]

    @classmethod
    def from_words(cls, words: list[int]) -> "FrameParams":
        kind = words[0] & 1
        params = cls(
            kind=kind,
            blur=(words[0] >> 8) & 63,
            noise=(words[0] >> 16) & 255,
            origin_x=signed(words[1], 32),
            origin_y=signed(words[2], 32),
            background=words[4] & 0xFFF,
            foreground=(words[4] >> 16) & 0xFFF,
            dust_x=words[5] & 0xFFF,
            dust_y=(words[5] >> 12) & 0xFFF,
            dust_size=(words[5] >> 24) & 255,
            seed=words[6] & 0xFFFFFFFF,
            width=words[7] & 0xFFF,
            height=(words[7] >> 16) & 0xFFF,
        )
        if kind == KIND_CIRCLE:
            params.radius = words[3] & 0xFFFFF
        else:
            params.normal_x = signed(words[3], 16)
            params.normal_y = signed(words[3] >> 16, 16)
        return params


class Frame:
    def __init__(self, params: FrameParams):
        self.params = params
        self.cache: dict[tuple[int, int], int] = {}

    def hash(self, x: int, y: int) -> int:
        value = self.params.seed ^ (x + (y << 12))
        value = low32(value * HASH_MULTIPLIER_1)
        value = value ^ (value >> 15)
        value = low32(value * HASH_MULTIPLIER_2)
        return value ^ (value >> 12)

    def level(self, x: int, y: int) -> int:
        p = self.params

        # distance numerator and its scale per pixel
        dx = 64 * x - p.origin_x
        dy = 64 * y - p.origin_y
        if p.kind == KIND_CIRCLE:
            numerator = dx * dx + dy * dy - p.radius * p.radius
            scale = 128 * p.radius
        else:
            numerator = dx * p.normal_x + dy * p.normal_y
            scale = 1 << 20

        # linear ramp of B pixels across the edge
        if p.blur == 0:
            base = p.background if numerator >= 0 else p.foreground
        else:
            ramp = 2 * numerator + p.blur * scale
            span = 2 * p.blur * scale
            if ramp <= 0:
                base = p.foreground
            elif ramp >= span:
                base = p.background
            else:
                fraction = (ramp * 4096) // span
                base = p.foreground + (((p.background - p.foreground) * fraction) >> 12)

        # dust square
        if (p.dust_size > 0 and p.dust_x <= x < p.dust_x + p.dust_size
                and p.dust_y <= y < p.dust_y + p.dust_size):
            base = p.foreground

        return base

    def lane(self, x: int, y: int) -> int:
        """16-bit lane of pixel (x, y), upper four bits included."""
        key = (x, y)
        if key in self.cache:
            return self.cache[key]
        p = self.params
        if x >= p.width or y >= p.height:
            value = 0
        else:
            h = self.hash(x, y)
            noise = (((h >> 16) * (2 * p.noise + 1)) >> 16) - p.noise
            pixel = min(max(self.level(x, y) + noise, 0), 4095)
            value = ((h >> 28) << 12) + pixel
        self.cache[key] = value
        return value

    def pixel(self, x: int, y: int) -> int:
        return self.lane(x, y) & 0xFFF

    def tile_lanes(self, origin_x: int, origin_y: int) -> list[list[int]]:
        return [[self.lane(origin_x + column, origin_y + row) for column in range(64)]
                for row in range(64)]
