import math
import unittest

from model.caliper import Caliper, POLARITY_EITHER
from model.fit import FitEngine

KIND_CIRCLE = 0
KIND_LINE = 1

# ACCURACY TABLE
# largest centre and diameter errors in px, and the line's offset in px and angle in rad
FULL_CIRCLE = (0.016, 0.016)
HALF_CIRCLE = (0.018, 0.030)
ARC = (0.050, 0.109)
SMALL_ARC = (0.330, 0.657)
FAR_FULL_CIRCLE = (0.020, 0.019)     # reference more than 20 px from the centre
FAR_ARC = (1.27, 2.54)               # reference on the arc, 60 degrees and more
FAR_NARROW_ARC = (5.57, 11.1)        # reference on the arc, 20 to 60 degrees
NEAR_CENTRE = 20 * 64                # T, the reference of the rows above them
LINE_OFFSET = 0.014
LINE_ANGLE = 4.2e-5
ROUNDING = 0.5                      # T, of each result word

CENTRE_RANGE = 1 << 18              # T
ONE = 1 << 14                       # 1.0 in 1.14
VERTICAL = "0x00004000"
HORIZONTAL = "0x40000000"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# POINT SETS
def on_circle(centre, radius, degrees):
    return [(round(centre[0] + radius * math.cos(math.radians(angle))),
             round(centre[1] + radius * math.sin(math.radians(angle)))) for angle in degrees]


def near_diagonals(count, step):
    return [45 + 90 * (k % 4) + step * (k // 4) for k in range(count)]


def arc(centre, radius, reference, half_chord, count):
    """Points spread evenly over the arc whose middle lies nearest the reference."""
    middle = math.atan2(reference[1] - centre[1], reference[0] - centre[0])
    half = math.asin(half_chord / radius)
    return on_circle(centre, radius, [math.degrees(middle + half * (2 * k / (count - 1) - 1))
                                      for k in range(count)])


def model_entry(point, reference):
    angle = math.atan2(point[1] - reference[1], point[0] - reference[0])
    return (point[0], point[1], round(64 * math.cos(angle)), round(64 * math.sin(angle)),
            32, 2, POLARITY_EITHER)


def entries_from_words(words):
    entries = []
    for word0, word1 in words:
        caliper = Caliper.from_words(word0, word1)
        entries.append((caliper.cx, caliper.cy, caliper.dx, caliper.dy, caliper.length,
                        caliper.width, caliper.polarity))
    return entries


# FIT ENGINE
def drive(kind, reference, iterations, tukey_recip=0, entries=None):
    """Runs the model over the edges of each iteration, None standing for an edge not found."""
    count = len(iterations[0])
    fit = FitEngine({"kind": kind, "iterations": len(iterations), "count": count,
                     "ref_x": reference[0], "ref_y": reference[1],
                     "tukey_recip": tukey_recip, "fit_floor": 0})
    if entries is None:
        entries = [model_entry(edge or reference, reference) for edge in iterations[0]]
    for iteration, edges in enumerate(iterations):
        fit.start_iteration(iteration)
        for index, edge in enumerate(edges):
            if iteration:
                fit.replace(index, entries[index])
            fit.add_edge(index, edge is not None, *(edge or (0, 0)), False)
        if not fit.solve():
            break
    return fit.results()


# DOUBLE-PRECISION FITS
def circle_fit(points, weights):
    total = math.fsum(weights)
    mean_x = math.fsum(w * x for (x, _), w in zip(points, weights)) / total
    mean_y = math.fsum(w * y for (_, y), w in zip(points, weights)) / total
    centred = [(x - mean_x, y - mean_y) for x, y in points]

    def moment(term):
        return math.fsum(w * term(u, v) for (u, v), w in zip(centred, weights)) / total

    cxx = moment(lambda u, v: u * u)
    cxy = moment(lambda u, v: u * v)
    cyy = moment(lambda u, v: v * v)
    cxz = moment(lambda u, v: u * (u * u + v * v))
    cyz = moment(lambda u, v: v * (u * u + v * v))
    det = cxx * cyy - cxy * cxy
    a = (cyy * cxz - cxy * cyz) / (2 * det)
    b = (cxx * cyz - cxy * cxz) / (2 * det)
    return mean_x + a, mean_y + b, math.sqrt(a * a + b * b + cxx + cyy)


def line_fit(points, weights):
    total = math.fsum(weights)
    mean_x = math.fsum(w * x for (x, _), w in zip(points, weights)) / total
    mean_y = math.fsum(w * y for (_, y), w in zip(points, weights)) / total
    cxx = math.fsum(w * (x - mean_x) ** 2 for (x, _), w in zip(points, weights))
    cyy = math.fsum(w * (y - mean_y) ** 2 for (_, y), w in zip(points, weights))
    cxy = math.fsum(w * (x - mean_x) * (y - mean_y) for (x, y), w in zip(points, weights))
    angle = math.atan2(2 * cxy, cxx - cyy) / 2
    return mean_x, mean_y, math.cos(angle), math.sin(angle)


def residual(kind, fit, point):
    if kind == KIND_CIRCLE:
        return math.hypot(point[0] - fit[0], point[1] - fit[1]) - fit[2]
    return (point[1] - fit[1]) * fit[2] - (point[0] - fit[0]) * fit[3]


def tukey(value, tukey_recip):
    if tukey_recip == 0:
        return 1.0
    ratio = value * tukey_recip / (1 << 22)
    return (1 - ratio * ratio) ** 2 if abs(ratio) < 1 else 0.0


def reference_fit(kind, iterations, tukey_recip=0):
    """Fit of the last iteration, with the weighted points and their spread in T."""
    solve = circle_fit if kind == KIND_CIRCLE else line_fit
    fit = None
    for edges in iterations:
        points = [edge for edge in edges if edge is not None]
        weights = [1.0 if fit is None else tukey(residual(kind, fit, point), tukey_recip)
                   for point in points]
        kept = [(point, weight) for point, weight in zip(points, weights) if weight > 0]
        fit = solve([point for point, _ in kept], [weight for _, weight in kept])
    points = [point for point, _ in kept]
    residuals = [residual(kind, fit, point) for point in points]
    return fit, points, max(residuals) - min(residuals)


def circle_row(points, centre, radius, reference):
    angles = sorted(math.atan2(y - centre[1], x - centre[0]) for x, y in points)
    gaps = [b - a for a, b in zip(angles, angles[1:])] + [angles[0] + 2 * math.pi - angles[-1]]
    extent = math.degrees(2 * math.pi - max(gaps))
    if math.hypot(reference[0] - centre[0], reference[1] - centre[1]) > NEAR_CENTRE:
        if extent >= 240:
            return FAR_FULL_CIRCLE
        if extent < 20:
            raise ValueError("test set: no accuracy row for an arc below 20 degrees")
        return FAR_ARC if extent >= 60 else FAR_NARROW_ARC
    if extent >= 240:
        return FULL_CIRCLE
    if extent >= 180:
        return HALF_CIRCLE
    return ARC if radius >= 50 * 64 else SMALL_ARC


class FitCase(unittest.TestCase):
    def check_circle(self, reference, iterations, tukey_recip=0, entries=None):
        words, failed, clamped, _, _ = drive(KIND_CIRCLE, reference, iterations, tukey_recip,
                                             entries=entries)
        self.assertFalse(clamped, "test set: a point was clamped")
        (x, y, radius), points, spread = reference_fit(KIND_CIRCLE, iterations, tukey_recip)
        self.assertTrue(max(abs(x - reference[0]), abs(y - reference[1])) < CENTRE_RANGE,
                        "test set: the centre is outside the range")
        centre_px, diameter_px = circle_row(points, (x, y), radius, reference)
        centre_limit = 64 * centre_px + ROUNDING
        diameter_limit = 64 * diameter_px + ROUNDING
        runout_limit = 2 * (math.sqrt(2) * 64 * centre_px + 32 * diameter_px) + ROUNDING
        reported = (signed(words[0], 24), signed(words[1], 24), words[2], words[3])
        errors = [f"{name} off by {value - expected:.2f} T, limit {limit:.2f}"
                  for name, value, expected, limit in (
                      ("centre x", reported[0], x, centre_limit),
                      ("centre y", reported[1], y, centre_limit),
                      ("diameter", reported[2], 2 * radius, diameter_limit),
                      ("runout", reported[3], spread, runout_limit))
                  if abs(value - expected) > limit]
        if failed:
            errors.insert(0, "fit failed")
        if errors:
            self.fail("; ".join(errors) + f": reported ({reported[0]}, {reported[1]}), "
                      f"{reported[2]}, {reported[3]}, fit ({x:.2f}, {y:.2f}), "
                      f"{2 * radius:.2f}, {spread:.2f}")

    def check_line(self, reference, iterations, tukey_recip=0):
        words, failed, clamped, _, _ = drive(KIND_LINE, reference, iterations, tukey_recip)
        self.assertFalse(clamped, "test set: a point was clamped")
        (mean_x, mean_y, tx, ty), points, spread = reference_fit(KIND_LINE, iterations, tukey_recip)
        along = (reference[0] - mean_x) * tx + (reference[1] - mean_y) * ty
        nearest = (mean_x + along * tx, mean_y + along * ty)
        length = max(math.hypot(x - mean_x, y - mean_y) for x, y in points)
        point_limit = 64 * LINE_OFFSET + LINE_ANGLE * abs(along) + ROUNDING
        direction_limit = ONE * LINE_ANGLE + ROUNDING
        straightness_limit = 2 * (64 * LINE_OFFSET + LINE_ANGLE * length) + ROUNDING
        reported_tx, reported_ty = signed(words[2] >> 16, 16), signed(words[2], 16)
        direction_error = min(max(abs(reported_tx - sign * ONE * tx),
                                  abs(reported_ty - sign * ONE * ty)) for sign in (1, -1))
        point = (signed(words[0], 24), signed(words[1], 24))
        errors = [f"{name} off by {value - expected:.2f}, limit {limit:.2f}"
                  for name, value, expected, limit in (
                      ("point x", point[0], nearest[0], point_limit),
                      ("point y", point[1], nearest[1], point_limit),
                      ("straightness", words[3], spread, straightness_limit))
                  if abs(value - expected) > limit]
        if direction_error > direction_limit:
            errors.append(f"direction off by {direction_error:.2f}, limit {direction_limit:.2f}")
        if not (reported_tx > 0 or (reported_tx == 0 and reported_ty > 0)):
            errors.append("sign rule broken")
        if failed:
            errors.insert(0, "fit failed")
        if errors:
            self.fail("; ".join(errors) + f": reported ({point[0]}, {point[1]}), "
                      f"0x{words[2]:08x}, {words[3]}, fit ({nearest[0]:.2f}, {nearest[1]:.2f}), "
                      f"({ONE * tx:.2f}, {ONE * ty:.2f}), {spread:.2f}")
        return f"0x{words[2]:08x}"

    def check_failed(self, kind, reference, iterations, tukey_recip=0):
        words, failed, clamped, _, _ = drive(kind, reference, iterations, tukey_recip)
        self.assertFalse(clamped, "test set: a point was clamped")
        body = " ".join(f"0x{word:08x}" for word in words)
        if not failed:
            self.fail(f"fit failed not set, body {body}")
        if len(iterations) == 1 and any(words):
            self.fail(f"body {body} after a failure in iteration 0")


# WEIGHT SUMS JUST UNDER A POWER OF TWO
CASE_B_WORDS = [(0x94b17a16, 0x8cb96c9a), (0x5f488970, 0x88b1686e), (0x88b08d9c, 0x80b877c7),
                (0x67497e43, 0x8cb07bf3)]
CASE_B_REFERENCE = (66517, 63010)


class WeightSum(FitCase):
    def test_fifteen_points(self):
        points = [(159135, 159135), (96865, 159135), (96865, 96865), (159135, 96865),
                  (159073, 159198), (96802, 159073), (96927, 96802), (159198, 96927),
                  (159011, 159260), (96740, 159011), (96989, 96740), (159260, 96989),
                  (158948, 159322), (96678, 158948), (97052, 96678)]
        self.check_circle((128960, 128000), [points])

    def test_fifteen_points_smaller_circle(self):
        points = on_circle((128000, 128000), 0.95 * 2 ** 14 * math.sqrt(2), near_diagonals(15, 0.2))
        self.check_circle((128640, 127680), [points])

    def test_seven_points(self):
        points = on_circle((128000, 128000), 0.99 * 2 ** 16 * math.sqrt(2), near_diagonals(7, 0.2))
        self.check_circle((128320, 128320), [points])

    def test_three_points(self):
        points = on_circle((128000, 128000), 0.995 * 2 ** 15 * math.sqrt(2), near_diagonals(3, 0))
        self.check_circle((128020, 127990), [points])

    def test_tukey_weights_just_under_one(self):
        entries = entries_from_words(CASE_B_WORDS)
        points = [entry[:2] for entry in entries]
        self.check_circle(CASE_B_REFERENCE, [points, points], 65535, entries)

    def test_tukey_weights_eight_points(self):
        entries = entries_from_words(CASE_B_WORDS) * 2
        points = [entry[:2] for entry in entries]
        self.check_circle(CASE_B_REFERENCE, [points, points], 65535, entries)

    def test_tukey_weights_four_of_five(self):
        # The fifth edge lies on the rim in iteration 0 and 3 px outside it in iteration 1,
        # beyond c = 1 px, so only four points are weighted in iteration 1.
        entries = entries_from_words(CASE_B_WORDS)
        points = [entry[:2] for entry in entries]
        centre, radius = (1039.39 * 64, 968.76 * 64), 680.76 * 64
        rim = on_circle(centre, radius, [57.3])[0]
        outside = on_circle(centre, radius + 192, [57.3])[0]
        entries.append(model_entry(rim, centre))
        self.check_circle(CASE_B_REFERENCE, [points + [rim], points + [outside]], 65535, entries)

    def test_tukey_weights_eight_points_near_diagonals(self):
        radius = 0.9822 * 2 ** 15 * math.sqrt(2)
        points = on_circle((127568, 128321), radius, near_diagonals(8, 0.77))
        self.check_circle((127631, 128335), [points, points], 65535)


# CENTRE RANGE
class CentreRange(FitCase):
    def check_beyond(self, reference, points):
        (x, y, _), _, _ = reference_fit(KIND_CIRCLE, [points])
        self.assertTrue(max(abs(x - reference[0]), abs(y - reference[1])) >= CENTRE_RANGE,
                        "test set: the centre is inside the range")
        self.check_failed(KIND_CIRCLE, reference, [points])

    def test_arc_centre_1100_px(self):
        points = [(118208, 193173), (120516, 192786), (122835, 192476), (125164, 192243),
                  (127499, 192088), (129838, 192010), (132178, 192010), (134517, 192088),
                  (136852, 192243), (139181, 192476), (141500, 192786), (143808, 193173)]
        self.check_circle((131008, 192000), [points])

    def test_arc_centre_2900_px(self):
        # 20 degrees whose points stay within 512 px of the reference, so b is 15
        reference = (128000, 64000)
        points = arc((128000, 249600), 185600, reference, 506 * 64, 10)
        self.check_circle(reference, [points])

    def test_arc_centre_on_diagonal(self):
        reference = (128000, 128000)
        points = arc((-32000, -32000), 160000 * math.sqrt(2), reference, 640 * 64, 10)
        self.check_circle(reference, [points])

    def test_sixty_degree_arc_centre_3000_px(self):
        reference = (128000, 64000)
        points = arc((128000, 256000), 192000, reference, 1500 * 64, 10)
        self.check_circle(reference, [points])

    def test_centre_beyond_range_narrow_arc(self):
        reference = (128000, 64000)
        centre = (128000, 384000)
        self.check_beyond(reference, arc(centre, 320000, reference, 200 * 64, 10))

    def test_centre_beyond_range_wide_arc(self):
        reference = (128000, 64000)
        centre = (128000, 384000)
        self.check_beyond(reference, arc(centre, 320000, reference, 1500 * 64, 10))

    def test_centre_beyond_range_in_x(self):
        reference = (128000, 128000)
        centre = (-160000, 128000)
        self.check_beyond(reference, arc(centre, 288000, reference, 1200 * 64, 10))


# EXACTLY SINGULAR SETS
class Singular(FitCase):
    def test_line_square_corners(self):
        points = [(80037, 79945), (48037, 79945), (48037, 47945), (80037, 47945)]
        self.check_failed(KIND_LINE, (64000, 64000), [points])

    def test_line_symmetric_cross(self):
        points = [(84000, 90000), (116000, 90000), (100000, 74000), (100000, 106000)]
        self.check_failed(KIND_LINE, (120000, 70000), [points])

    def test_line_turned_square(self):
        points = [(109000, 94000), (96000, 99000), (91000, 86000), (104000, 81000)]
        self.check_failed(KIND_LINE, (101000, 88000), [points])

    def test_line_two_identical_points(self):
        self.check_failed(KIND_LINE, (64000, 64000), [[(115205, 102403)] * 2])

    def test_line_three_identical_points(self):
        self.check_failed(KIND_LINE, (140000, 50000), [[(115205, 102403)] * 3])

    def test_circle_collinear_points(self):
        points = [(147227 + 2656 * k, 96993 + 2341 * k) for k in range(5)]
        self.check_failed(KIND_CIRCLE, (150911, 92468), [points])

    def test_circle_three_collinear_points(self):
        points = [(145837 + 343 * k, 78407 - 711 * k) for k in range(3)]
        self.check_failed(KIND_CIRCLE, (143820, 79787), [points])

    def test_circle_identical_points(self):
        self.check_failed(KIND_CIRCLE, (100064, 90000), [[(115205, 102403)] * 3])


# LINE DIRECTION
class Direction(FitCase):
    def test_vertical(self):
        points = [(38400, 12800 + 5120 * k) for k in range(10)]
        self.assertEqual(self.check_line((38250, 38472), [points]), VERTICAL)

    def test_vertical_points_upward(self):
        points = [(38400, 12800 + 5120 * k) for k in reversed(range(10))]
        self.assertEqual(self.check_line((38250, 38472), [points]), VERTICAL)

    def test_vertical_sixteen_points(self):
        points = [(74910, 62153 + 3266 * k) for k in range(16)]
        self.assertEqual(self.check_line((75977, 67433), [points]), VERTICAL)

    def test_vertical_two_points(self):
        points = [(51643, 32282), (51643, 33386)]
        self.check_line((48868, 32901), [points])

    def test_nearly_vertical(self):
        # one half of the points 1 T to the left, a slope of about -2e-5 that 1.14 rounds to 0
        points = [(151265 - (k >= 4), 28000 + 7259 * k) for k in range(8)]
        self.check_line((150414, 33676), [points])

    def test_horizontal(self):
        points = [(12800 + 5120 * k, 38400) for k in range(10)]
        self.assertEqual(self.check_line((38472, 38250), [points]), HORIZONTAL)

    def test_horizontal_two_points(self):
        points = [(92404, 79890), (93282, 79890)]
        self.check_line((93596, 77406), [points])


if __name__ == "__main__":
    unittest.main()
