import unittest

from model.caliper import (Caliper, find_peak, measure, round_div, sample, tile_axis,
                           POLARITY_EITHER, POLARITY_FALLING, POLARITY_RISING)
from model.frame import Frame, FrameParams, KIND_CIRCLE


def step_tile(column: int, low: int, high: int) -> list[list[int]]:
    return [[low if x < column else high for x in range(64)] for _ in range(64)]


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual(round_div(5, 2), 3)
        self.assertEqual(round_div(-5, 2), -3)
        self.assertEqual(round_div(3, -2), -2)
        self.assertEqual(round_div(7, 3), 2)
        self.assertEqual(round_div(-3200, -300), 11)


class Sampling(unittest.TestCase):
    def test_axis_saturation_and_replication(self):
        self.assertEqual(tile_axis(-1), (0, 0, 1, True, False))
        self.assertEqual(tile_axis(63 * 64), (63, 0, 63, False, False))
        self.assertEqual(tile_axis(63 * 64 + 5), (63, 5, 63, False, True))
        self.assertEqual(tile_axis(64 * 64), (63, 0, 63, True, False))

    def test_bilinear(self):
        tile = [[0] * 64 for _ in range(64)]
        tile[10][20], tile[10][21], tile[11][20], tile[11][21] = 100, 200, 300, 400
        result = sample(tile, 20 * 64 + 16, 10 * 64 + 32)
        self.assertEqual(result.value, 3600)
        self.assertFalse(result.tainted)

    def test_upper_lane_bits_ignored(self):
        tile = [[0xF000 | 1000] * 64 for _ in range(64)]
        self.assertEqual(sample(tile, 64 * 5 + 7, 64 * 9 + 33).value, 16000)


class Placement(unittest.TestCase):
    def test_legality(self):
        self.assertTrue(Caliper(6400, 6400, 55, 32, 64, 16, POLARITY_EITHER).legal())
        self.assertFalse(Caliper(6400, 6400, 62, 14, 64, 16, POLARITY_EITHER).legal())
        self.assertFalse(Caliper(6400, 6400, 64, 0, 4, 1, POLARITY_RISING).legal())
        self.assertTrue(Caliper(6400, 6400, 64, 0, 5, 1, POLARITY_RISING).legal())
        self.assertFalse(Caliper(6400, 6400, 64, 0, 5, 1, 3).legal())

    def test_words_round_trip(self):
        caliper = Caliper(6432, 1234, -45, 45, 64, 8, POLARITY_FALLING)
        self.assertEqual(Caliper.from_words(*caliper.words()), caliper)

    def test_origin_from_bounding_box(self):
        # 64x8 along x, centre x = 100.5 px: bins at whole pixels 69 .. 132
        caliper = Caliper(6432, 6400, 64, 0, 64, 8, POLARITY_RISING)
        self.assertEqual(caliper.start(), (4416, 6400 - 224))
        self.assertEqual(caliper.tile_origin(1024, 1024), (69, 96))
        self.assertEqual(caliper.tile_origin(128, 128), (64, 64))

    def test_origin_negative_box(self):
        caliper = Caliper(100, 100, 64, 0, 64, 1, POLARITY_RISING)
        self.assertEqual(caliper.tile_origin(1024, 1024), (0, 1))


class EdgePoint(unittest.TestCase):
    def test_sharp_step(self):
        # bin 0 at x = 10, step between pixel 39 and 40: edge at 39.5 px
        caliper = Caliper(2656, 20 * 64, 64, 0, 64, 1, POLARITY_RISING)
        edge = measure(caliper, step_tile(40, 0, 1000), (0, 0), threshold=1)
        self.assertTrue(edge.found)
        self.assertEqual((edge.peak, edge.offset), (29, 32))
        self.assertEqual((edge.x, edge.y), (2528, 1280))

    def test_polarity(self):
        caliper = Caliper(2656, 20 * 64, 64, 0, 64, 1, POLARITY_FALLING)
        self.assertFalse(measure(caliper, step_tile(40, 0, 1000), (0, 0), 1).found)
        self.assertTrue(measure(caliper, step_tile(40, 1000, 0), (0, 0), 1).found)

    def test_threshold(self):
        caliper = Caliper(2656, 20 * 64, 64, 0, 64, 1, POLARITY_RISING)
        self.assertTrue(measure(caliper, step_tile(40, 0, 1000), (0, 0), 16000).found)
        self.assertFalse(measure(caliper, step_tile(40, 0, 1000), (0, 0), 16001).found)

    def test_offset_asymmetric(self):
        gradient = [0, 0, 100, 300, 200, 0, 0, 0]
        self.assertEqual(find_peak(gradient, [False] * 8, 0), 3)
        self.assertEqual(round_div(32 * (100 - 200), 100 - 600 + 200), 11)

    def test_no_local_maximum_at_start(self):
        gradient = [0, 400, 200, 100, 0, 0, 0, 0]
        self.assertEqual(find_peak(gradient, [False] * 8, 0), -1)

    def test_ties_keep_lowest_bin(self):
        gradient = [0, 0, 0, 500, 0, 0, 500, 0, 0, 0]
        self.assertEqual(find_peak(gradient, [False] * 10, 0), 3)

    def test_taint_blocks_nearby_peak(self):
        gradient = [0, 0, 0, 500, 0, 0, 0, 0]
        tainted = [False] * 8
        tainted[5] = True
        self.assertEqual(find_peak(gradient, tainted, 0), -1)
        tainted[5], tainted[6] = False, True
        self.assertEqual(find_peak(gradient, tainted, 0), 3)

    def test_replicated_column_edge(self):
        # edge near bin 61 of a caliper whose last bin is tile column 63 with fx = 0
        params = FrameParams(kind=1, origin_x=64 * 130 + 32, normal_x=16384, normal_y=0,
                             background=3800, foreground=300, width=1024, height=1024)
        frame = Frame(params)
        caliper = Caliper(6432, 6400, 64, 0, 64, 8, POLARITY_RISING)
        origin = caliper.tile_origin(1024, 1024)
        edge = measure(caliper, frame.tile_lanes(*origin), origin, threshold=1000)
        self.assertTrue(edge.found)
        self.assertEqual(edge.peak, 61)
        self.assertEqual(edge.x, 130 * 64 + 32)

    def test_circle_frame_edge(self):
        params = FrameParams(kind=KIND_CIRCLE, blur=2, origin_x=64 * 200, origin_y=64 * 200,
                             radius=64 * 100, background=3800, foreground=300)
        frame = Frame(params)
        caliper = Caliper(64 * 300, 64 * 200, -64, 0, 64, 8, POLARITY_FALLING)
        origin = caliper.tile_origin(1024, 1024)
        edge = measure(caliper, frame.tile_lanes(*origin), origin, threshold=1000)
        self.assertTrue(edge.found)
        self.assertLessEqual(abs(edge.x - 64 * 300), 16)


if __name__ == "__main__":
    unittest.main()
