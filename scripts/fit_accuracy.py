#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fit  # noqa: E402
from model.test_fit import circle_fit, line_fit  # noqa: E402

TPX = 64                     # T per px
FRAME = 1 << 18
REL_MAX = (1 << 17) - 1

# CASES OF THE ACCURACY TABLES
# name: (arc in degrees, smallest and largest R in px, where the reference lies)
CIRCLES = {
    "full circle, R 10 to 1900 px": (360, 10, 1900, "near"),
    "half circle, R 10 to 1900 px": (180, 10, 1900, "near"),
    "60 degree arc, R 50 to 1900 px": (60, 50, 1900, "near"),
    "60 degree arc, R 10 to 50 px": (60, 10, 50, "near"),
    "full circle, R 10 to 1900 px, reference inside": (360, 10, 1900, "inside"),
    "60 degree arc, R 50 to 3000 px, reference on the arc": (60, 50, 3000, "arc"),
    "20 degree arc, R 500 to 3000 px, reference on the arc": (20, 500, 3000, "arc"),
}


def signed(word, bits=24):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def solve(kind, points, reference):
    engine = fit.FitEngine({"kind": kind, "iterations": 1, "count": len(points),
                            "ref_x": reference[0], "ref_y": reference[1], "fit_floor": 0})
    engine.start_iteration(0)
    for index, (x, y) in enumerate(points):
        engine.add_edge(index, True, x, y, False)
    engine.solve()
    return engine.results()


def legal(points, reference):
    return all(0 <= x < FRAME and 0 <= y < FRAME and abs(x - reference[0]) <= REL_MAX
               and abs(y - reference[1]) <= REL_MAX for x, y in points)


def circle_set(rng, degrees, smallest, largest, where, noise):
    radius = rng.uniform(smallest, largest) * TPX
    count = rng.randint(8, 48)
    start = rng.uniform(0, 2 * math.pi)
    span = math.radians(degrees)
    if where == "arc":
        reference = (rng.uniform(0.1, 0.9) * FRAME, rng.uniform(0.1, 0.9) * FRAME)
        middle = start + span / 2
        centre = (reference[0] - radius * math.cos(middle), reference[1] - radius * math.sin(middle))
    else:
        centre = (rng.uniform(radius, FRAME - radius), rng.uniform(radius, FRAME - radius))
        if where == "near":
            reference = (centre[0] + rng.uniform(-20, 20) * TPX, centre[1] + rng.uniform(-20, 20) * TPX)
        else:
            distance = radius * math.sqrt(rng.random())
            angle = rng.uniform(0, 2 * math.pi)
            reference = (centre[0] + distance * math.cos(angle), centre[1] + distance * math.sin(angle))
    steps = count if degrees == 360 else count - 1
    points = [(round(centre[0] + radius * math.cos(start + span * k / steps) + rng.gauss(0, noise * TPX)),
               round(centre[1] + radius * math.sin(start + span * k / steps) + rng.gauss(0, noise * TPX)))
              for k in range(count)]
    return points, (round(reference[0]), round(reference[1]))


def circle_row(rng, case, sets, noise):
    degrees, smallest, largest, where = CIRCLES[case]
    worst = [0.0, 0.0]
    done = failed = 0
    while done < sets:
        points, reference = circle_set(rng, degrees, smallest, largest, where, noise)
        if not legal(points, reference):
            continue
        x, y, radius = circle_fit(points, [1.0] * len(points))
        if max(abs(x - reference[0]), abs(y - reference[1])) >= FRAME:
            continue
        done += 1
        words, fit_failed, _, _, _ = solve(0, points, reference)
        if fit_failed:
            failed += 1
            continue
        worst[0] = max(worst[0], abs(signed(words[0]) - x) / TPX, abs(signed(words[1]) - y) / TPX)
        worst[1] = max(worst[1], abs(signed(words[2]) - 2 * radius) / TPX)
    return worst, failed


def line_row(rng, sets, noise):
    worst = [0.0, 0.0]
    done = failed = 0
    while done < sets:
        length = rng.uniform(10, 1500) * TPX
        angle = rng.uniform(0, math.pi)
        count = rng.randint(8, 48)
        middle = (rng.uniform(0.25, 0.75) * FRAME, rng.uniform(0.25, 0.75) * FRAME)
        points = [(round(middle[0] + (k / (count - 1) - 0.5) * length * math.cos(angle) + rng.gauss(0, noise * TPX)),
                   round(middle[1] + (k / (count - 1) - 0.5) * length * math.sin(angle) + rng.gauss(0, noise * TPX)))
                  for k in range(count)]
        reference = (round(middle[0] + rng.uniform(-20, 20) * TPX), round(middle[1] + rng.uniform(-20, 20) * TPX))
        if not legal(points, reference):
            continue
        done += 1
        words, fit_failed, _, _, _ = solve(1, points, reference)
        if fit_failed:
            failed += 1
            continue
        mean_x, mean_y, tx, ty = line_fit(points, [1.0] * len(points))
        along = (reference[0] - mean_x) * tx + (reference[1] - mean_y) * ty
        nearest = (mean_x + along * tx, mean_y + along * ty)
        worst[0] = max(worst[0], abs(signed(words[0]) - nearest[0]) / TPX,
                       abs(signed(words[1]) - nearest[1]) / TPX)
        reported = math.atan2(signed(words[2], 16), signed(words[2] >> 16, 16))
        error = abs((reported - math.atan2(ty, tx) + math.pi / 2) % math.pi - math.pi / 2)
        worst[1] = max(worst[1], error)
    return worst, failed


# SINGULAR SETS
def singular_set(rng):
    reference = (rng.randint(20000, FRAME - 20000), rng.randint(20000, FRAME - 20000))
    span = 1 << rng.randint(4, 17)
    centre = (reference[0] + rng.randint(-span, span), reference[1] + rng.randint(-span, span))
    count = rng.randint(3, 16)
    shape = rng.choice(["collinear", "coincident", "isotropic"])
    if shape == "collinear":
        step = (rng.randint(-64, 64), rng.randint(-64, 64)) or (1, 0)
        scale = max(1, span // max(abs(step[0]), abs(step[1]), 1) // count)
        points = [(centre[0] + step[0] * scale * k, centre[1] + step[1] * scale * k) for k in range(count)]
        kinds = [0]
    elif shape == "coincident":
        points = [centre] * count
        kinds = [0, 1]
    else:
        a, b = rng.randint(1, span), rng.randint(0, span)
        corners = [(a, b), (-b, a), (-a, -b), (b, -a)]
        points = [(centre[0] + u, centre[1] + v) for u, v in corners] * max(1, count // 4)
        kinds = [1]
    return shape, kinds, points, reference


def singular_sweep(rng, sets):
    passed = []
    done = 0
    while done < sets:
        shape, kinds, points, reference = singular_set(rng)
        if len(set(points)) == 1 and shape == "collinear":
            continue
        if not legal(points, reference):
            continue
        done += 1
        for kind in kinds:
            words, fit_failed, _, _, _ = solve(kind, points, reference)
            if not fit_failed:
                passed.append((shape, kind, points[:2], reference))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the fit engine's model with double-precision fits.")
    parser.add_argument("--sets", type=int, default=2000, help="point sets a row")
    parser.add_argument("--singular", type=int, default=20000, help="singular point sets")
    parser.add_argument("--noise", type=float, default=0.3, help="edge point noise in px")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    print(f"{'case':56} {'sets':>5} {'failed':>6} {'centre px':>10} {'diameter px':>12}")
    for case in CIRCLES:
        (centre, diameter), failed = circle_row(rng, case, arguments.sets, arguments.noise)
        print(f"{case:56} {arguments.sets:5} {failed:6} {centre:10.4f} {diameter:12.4f}")
    (offset, angle), failed = line_row(rng, arguments.sets, arguments.noise)
    print(f"{'line, 10 to 1500 px long (offset px, angle rad)':56} {arguments.sets:5} {failed:6} "
          f"{offset:10.4f} {angle:12.2e}")

    passed = singular_sweep(rng, arguments.singular)
    print(f"singular sets: {arguments.singular}, fitted without fit failed: {len(passed)}")
    for shape, kind, points, reference in passed[:10]:
        print(f"  {shape} kind {kind} reference {reference} points {points}")
    return 1 if passed else 0


if __name__ == "__main__":
    sys.exit(main())
