from dataclasses import dataclass

COORD_MAX = (1 << 18) - 1
SPAN_MAX = 63 * 64
G_MAX = (1 << 20) - 1

POLARITY_RISING = 0
POLARITY_FALLING = 1
POLARITY_EITHER = 2


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_div(numerator: int, denominator: int) -> int:
    """numerator / denominator rounded to nearest, ties away from zero."""
    magnitude = (2 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    return magnitude if (numerator < 0) == (denominator < 0) else -magnitude


def clamp(value: int, low: int, high: int) -> int:
    return min(max(value, low), high)


@dataclass(frozen=True)
class Caliper:
    cx: int                     # 12.6 unsigned
    cy: int
    dx: int                     # signed, 6 fractional bits
    dy: int
    length: int                 # L, bins
    width: int                  # W, lines
    polarity: int

    @classmethod
    def from_words(cls, word0: int, word1: int) -> "Caliper":
        return cls(
            cx=word0 & COORD_MAX,
            cy=word1 & COORD_MAX,
            dx=signed(word0 >> 18, 8),
            dy=signed(word1 >> 18, 8),
            length=((word0 >> 26) & 63) + 1,
            width=((word1 >> 26) & 15) + 1,
            polarity=(word1 >> 30) & 3,
        )

    def words(self) -> tuple[int, int]:
        word0 = self.cx | (self.dx & 0xFF) << 18 | (self.length - 1) << 26
        word1 = self.cy | (self.dy & 0xFF) << 18 | (self.width - 1) << 26 | self.polarity << 30
        return word0, word1

    def placed(self, cx: int, cy: int, dx: int, dy: int) -> "Caliper":
        return Caliper(cx, cy, dx, dy, self.length, self.width, self.polarity)

    def spans(self) -> tuple[int, int]:
        along = self.length - 1
        across = self.width - 1
        span_x = abs(along * self.dx) + abs(across * self.dy)
        span_y = abs(along * self.dy) + abs(across * self.dx)
        return span_x, span_y

    def legal(self) -> bool:
        span_x, span_y = self.spans()
        return (self.length >= 5 and self.polarity != 3
                and span_x <= SPAN_MAX and span_y <= SPAN_MAX)

    def start(self) -> tuple[int, int]:
        along = self.length - 1
        across = self.width - 1
        offset_x = along * self.dx - across * self.dy
        offset_y = along * self.dy + across * self.dx
        return self.cx - round_div(offset_x, 2), self.cy - round_div(offset_y, 2)

    def position(self, bin_index: int, line: int) -> tuple[int, int]:
        start_x, start_y = self.start()
        return (start_x + bin_index * self.dx - line * self.dy,
                start_y + bin_index * self.dy + line * self.dx)

    def tile_origin(self, frame_width: int, frame_height: int) -> tuple[int, int]:
        corners = [self.position(i, j)
                   for i in (0, self.length - 1) for j in (0, self.width - 1)]
        min_x = min(x for x, _ in corners)
        min_y = min(y for _, y in corners)
        origin_x = min(max(min_x >> 6, 0), frame_width - 64)
        origin_y = min(max(min_y >> 6, 0), frame_height - 64)
        return origin_x, origin_y


@dataclass
class Sample:
    value: int                  # 12.4 unsigned
    saturated: bool
    tainted: bool


@dataclass
class Edge:
    found: bool
    x: int
    y: int
    saturated: bool             # any sample of the caliper saturated
    peak: int = -1              # k, or -1
    offset: int = 0             # 1/64 px
    profile: list[int] | None = None
    gradient: list[int] | None = None


def tile_axis(relative: int) -> tuple[int, int, int, bool, bool]:
    """Integer index, fraction, neighbour, saturated and replicated-use for one axis."""
    index = relative >> 6
    fraction = relative & 63
    saturated = False
    if index < 0:
        index, fraction, saturated = 0, 0, True
    elif index > 63:
        index, fraction, saturated = 63, 0, True
    neighbour = index + 1 if index < 63 else 63
    replicated = index == 63 and fraction != 0
    return index, fraction, neighbour, saturated, replicated


def sample(tile: list[list[int]], relative_x: int, relative_y: int) -> Sample:
    """Bilinear sample of a 64x64 tile of 16-bit lanes at a tile-relative position in 1/64 px."""
    xi, fx, xb, saturated_x, replicated_x = tile_axis(relative_x)
    yi, fy, yb, saturated_y, replicated_y = tile_axis(relative_y)

    p00 = tile[yi][xi] & 0xFFF
    p01 = tile[yi][xb] & 0xFFF
    p10 = tile[yb][xi] & 0xFFF
    p11 = tile[yb][xb] & 0xFFF

    top = p00 * (64 - fx) + p01 * fx
    bottom = p10 * (64 - fx) + p11 * fx
    value = (top * (64 - fy) + bottom * fy + 128) >> 8

    saturated = saturated_x or saturated_y
    tainted = saturated or replicated_x or replicated_y
    return Sample(value, saturated, tainted)


def polarity_filter(derivative: int, polarity: int) -> int:
    if polarity == POLARITY_RISING:
        return derivative
    if polarity == POLARITY_FALLING:
        return -derivative
    return min(abs(derivative), G_MAX)


def find_peak(gradient: list[int], tainted: list[bool], threshold: int) -> int:
    """Strongest qualifying local maximum over bins 2 .. L-3, lowest bin on ties, or -1."""
    length = len(tainted)
    best = -1
    for k in range(2, length - 2):
        left, middle, right = gradient[k - 1], gradient[k], gradient[k + 1]
        if not (middle >= left and middle >= right and (middle > left or middle > right)):
            continue
        if middle < threshold or any(tainted[k - 2:k + 3]):
            continue
        if best < 0 or middle > gradient[best]:
            best = k
    return best


def measure(caliper: Caliper, tile: list[list[int]], origin: tuple[int, int],
            threshold: int) -> Edge:
    """Sample one caliper over its tile and locate its edge point."""
    length = caliper.length
    base_x = 64 * origin[0]
    base_y = 64 * origin[1]

    # profile, lines sweep every bin in order
    profile = [0] * length
    bin_tainted = [False] * length
    any_saturated = False
    for line in range(caliper.width):
        for bin_index in range(length):
            x, y = caliper.position(bin_index, line)
            result = sample(tile, x - base_x, y - base_y)
            profile[bin_index] = result.value if line == 0 else profile[bin_index] + result.value
            bin_tainted[bin_index] |= result.tainted
            any_saturated |= result.saturated

    # derivative and polarity filter, defined for bins 1 .. L-2
    gradient = [0] * length
    for i in range(1, length - 1):
        gradient[i] = polarity_filter(profile[i + 1] - profile[i - 1], caliper.polarity)

    peak = find_peak(gradient, bin_tainted, threshold)
    if peak < 0:
        return Edge(False, 0, 0, any_saturated, profile=profile, gradient=gradient)

    # parabolic sub-pixel offset
    a, b, c = gradient[peak - 1], gradient[peak], gradient[peak + 1]
    offset = round_div(32 * (a - c), a - 2 * b + c)

    # edge point in frame coordinates
    along = 64 * peak + offset - 32 * (length - 1)
    edge_x = clamp(caliper.cx + round_div(along * caliper.dx, 64), 0, COORD_MAX)
    edge_y = clamp(caliper.cy + round_div(along * caliper.dy, 64), 0, COORD_MAX)
    return Edge(True, edge_x, edge_y, any_saturated, peak, offset, profile, gradient)
