import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import raycast_model as model

DIRECTIONS = model.direction_table()
EAST = model.Job(x=64, y=64 * 128 + 64, dx=2047, dy=0, measured=0, particle=0)


def uniform_map(value):
    return [[value] * model.MAP_CELLS for _ in range(model.MAP_CELLS)]


# DIRECTIONS AND JOBS

class DirectionTest(unittest.TestCase):

    def test_table_ends(self):
        self.assertEqual(DIRECTIONS[0], 2048)
        self.assertEqual(DIRECTIONS[64], 1892 | 784 << 16)
        self.assertEqual(DIRECTIONS[128], 1448 | 1448 << 16)
        self.assertEqual(DIRECTIONS[255], 13 | 2048 << 16)

    def test_axes(self):
        self.assertEqual(model.direction(0x0000, DIRECTIONS), (2047, 0))
        self.assertEqual(model.direction(0x4000, DIRECTIONS), (0, 2047))
        self.assertEqual(model.direction(0x8000, DIRECTIONS), (-2048, 0))
        self.assertEqual(model.direction(0xC000, DIRECTIONS), (0, -2048))

    def test_quadrants(self):
        self.assertEqual(model.direction(0x1000, DIRECTIONS), (1892, 784))
        self.assertEqual(model.direction(0x5000, DIRECTIONS), (-784, 1892))
        self.assertEqual(model.direction(0x9000, DIRECTIONS), (-1892, -784))
        self.assertEqual(model.direction(0xD000, DIRECTIONS), (784, -1892))

    def test_sine_saturation(self):
        self.assertEqual(model.direction(0x3FC0, DIRECTIONS), (13, 2047))
        self.assertEqual(model.direction(0xBFC0, DIRECTIONS), (-13, -2048))

    def test_fine_bits_dropped(self):
        self.assertEqual(model.direction(0x103F, DIRECTIONS), (1892, 784))

    def test_angle_wraps(self):
        self.assertEqual(model.beam_angle(0xFFFF, 0, model.beam_angle_register(1, 182)), 0)
        self.assertEqual(model.beam_angle(0x0100, 3, model.beam_angle_register(0xFFFF, 182)), 0x0100 - 1 + 546)
        self.assertEqual(model.beam_angle(0, 361, model.beam_angle_register(0, 182)), 166)

    def test_range_saturation(self):
        pose = (100, 200, 0)
        self.assertEqual(model.beam_job(pose, 0, 0, DIRECTIONS, 1022, 5).measured, 1022)
        self.assertEqual(model.beam_job(pose, 0, 0, DIRECTIONS, 1023, 5).measured, 1023)
        self.assertEqual(model.beam_job(pose, 0, 0, DIRECTIONS, 1024, 5).measured, 1023)
        self.assertEqual(model.beam_job(pose, 0, 0, DIRECTIONS, 0xFFFF, 5).measured, 1023)

    def test_job_fields(self):
        job = model.beam_job((0x1234, 0x2345, 0x4000), 2, model.beam_angle_register(0, 0x8000), DIRECTIONS, 300, 7)
        self.assertEqual(job, model.Job(0x1234, 0x2345, 0, 2047, 300, 7))


# TRACE

class TraceTest(unittest.TestCase):

    def test_start_in_obstacle(self):
        clearance = uniform_map(40)
        clearance[64][0] = 3
        self.assertEqual(model.trace(EAST, clearance, 1023), (0, model.HIT, 1))

    def test_hit_after_free_path(self):
        clearance = uniform_map(40)
        clearance[64][20] = 0
        self.assertEqual(model.trace(EAST, clearance, 1023), (80, model.HIT, 3))

    def test_obstacle_threshold(self):
        clearance = uniform_map(40)
        clearance[64][20] = 4
        clearance[64][21] = 0
        self.assertEqual(model.trace(EAST, clearance, 1023), (84, model.HIT, 4))

    def test_max_range_before_obstacle(self):
        clearance = uniform_map(40)
        clearance[64][20] = 0
        self.assertEqual(model.trace(EAST, clearance, 70), (70, model.MAXIMUM_RANGE, 2))

    def test_max_range_reached_exactly(self):
        self.assertEqual(model.trace(EAST, uniform_map(40), 80), (80, model.MAXIMUM_RANGE, 2))

    def test_leaves_map_east(self):
        job = EAST._replace(x=120 * 128)
        self.assertEqual(model.trace(job, uniform_map(40), 1023), (1023, model.OFF_MAP, 1))

    def test_leaves_map_west_by_floor(self):
        job = EAST._replace(x=0, dx=-1)
        self.assertEqual(model.trace(job, uniform_map(4), 1023), (1023, model.OFF_MAP, 1))

    def test_max_range_wins_over_off_map(self):
        job = EAST._replace(x=120 * 128)
        self.assertEqual(model.trace(job, uniform_map(40), 40), (40, model.MAXIMUM_RANGE, 1))

    def test_floor_of_negative_step(self):
        job = model.Job(x=8000, y=62 * 128, dx=-2047, dy=-1, measured=0, particle=0)
        path = []
        model.trace(job, uniform_map(5), 6, path)
        self.assertEqual(path, [(62, 62), (61, 61)])

    def test_diagonal_steps(self):
        job = model.Job(x=64, y=64, dx=1448, dy=1448, measured=0, particle=0)
        clearance = uniform_map(40)
        clearance[14][14] = 0
        self.assertEqual(model.trace(job, clearance, 1023), (80, model.HIT, 3))


# SCORE

class ScoreTest(unittest.TestCase):

    def test_centre(self):
        self.assertEqual(model.score_index(100, 100, 1023), 31)
        self.assertEqual(model.score_index(103, 100, 1023), 31)
        self.assertEqual(model.score_index(104, 100, 1023), 32)
        self.assertEqual(model.score_index(99, 100, 1023), 30)
        self.assertEqual(model.score_index(96, 100, 1023), 30)
        self.assertEqual(model.score_index(95, 100, 1023), 29)

    def test_clamp_short(self):
        self.assertEqual(model.score_index(0, 124, 1023), 0)
        self.assertEqual(model.score_index(0, 120, 1023), 1)
        self.assertEqual(model.score_index(0, 125, 1023), 0)
        self.assertEqual(model.score_index(0, 1000, 1023), 0)

    def test_clamp_long(self):
        self.assertEqual(model.score_index(124, 0, 1023), 62)
        self.assertEqual(model.score_index(123, 0, 1023), 61)
        self.assertEqual(model.score_index(128, 0, 1023), 62)
        self.assertEqual(model.score_index(1022, 0, 1023), 62)

    def test_max_range_entry(self):
        self.assertEqual(model.score_index(500, 500, 500), 63)
        self.assertEqual(model.score_index(501, 0, 500), 63)
        self.assertEqual(model.score_index(499, 500, 500), 30)
        self.assertEqual(model.score_index(0, 0, 0), 63)

    def test_sum_sign_extends(self):
        likelihood = [0] * 64
        likelihood[31] = 0x8000
        clearance = uniform_map(0)
        poses = [(0, 0, 0)]
        weights, steps, dropout_seen = model.scan(poses, [2] * 4, 0, 1023, DIRECTIONS, likelihood, clearance)
        self.assertEqual(weights, [(4 * -32768) & 0xFFFFFFFF])
        self.assertEqual(steps, 4)
        self.assertFalse(dropout_seen)

    def test_dropout_adds_nothing(self):
        likelihood = [-100 - entry for entry in range(64)]
        clearance = uniform_map(40)
        clearance[64][20] = 0
        poses = [(64, 64 * 128 + 64, 0)]
        self.assertEqual(model.score(0, 80, 1023, likelihood), 0)
        self.assertEqual(model.score(1, 80, 1023, likelihood), -111)
        self.assertEqual(model.score(0, 0, 0, likelihood), 0)

        # dropouts first, between and last, and 0xFFFF and 0x0400 clamping to the maximum-range entry
        ranges = [0, 80, 0, 0, 81, 0xFFFF, 0x0400, 0]
        weights, steps, dropout_seen = model.scan(poses, ranges, 0, 1023, DIRECTIONS, likelihood, clearance)
        self.assertEqual(weights, [model.unsigned(-131 - 131 - 163 - 163, 32)])
        self.assertEqual(steps, 3 * len(ranges))
        self.assertTrue(dropout_seen)

        weights, steps, dropout_seen = model.scan(poses, [0] * 5, 0, 1023, DIRECTIONS, likelihood, clearance)
        self.assertEqual(weights, [0])
        self.assertEqual(steps, 15)
        self.assertTrue(dropout_seen)

    def test_dropout_seen(self):
        likelihood = list(range(64))
        clearance = uniform_map(40)
        poses = [(64, 64 * 128 + 64, 0), (64, 32 * 128 + 64, 0x4000)]

        # readings whose low ten bits are 0 clamp to 1023 and are not dropouts
        for ranges in ([1, 2, 3], [0x0400, 0xFC00, 0xFFFF, 0x8000], [1023]):
            self.assertFalse(model.scan(poses, ranges, 0, 1023, DIRECTIONS, likelihood, clearance).dropout_seen)
            self.assertFalse(model.scan(poses, ranges, 0, 0, DIRECTIONS, likelihood, clearance).dropout_seen)

        # one dropout anywhere in the scan, also as its last beam or at MAX_RANGE 0
        for ranges in ([0], [5, 0], [0, 5, 6], [7] * 9 + [0]):
            self.assertTrue(model.scan(poses, ranges, 0, 1023, DIRECTIONS, likelihood, clearance).dropout_seen)
            self.assertTrue(model.scan(poses[1:], ranges, 0, 0, DIRECTIONS, likelihood, clearance).dropout_seen)

        # a scan with no result takes no dropout
        self.assertFalse(model.scan([], [0, 0], 0, 1023, DIRECTIONS, likelihood, clearance).dropout_seen)


# WORD FORMATS

class FormatTest(unittest.TestCase):

    def test_dispatch(self):
        job = model.Job(x=0x1234, y=0x2001, dx=-1, dy=0x7FF, measured=0x3FF, particle=0xAB)
        word = model.pack_dispatch(job)
        self.assertEqual(word, 0x2AFFF7FFFFF8005234)
        self.assertLess(word, 1 << 70)
        self.assertEqual(model.unpack_dispatch(word), job)

    def test_result(self):
        word = model.pack_result(particle=0x5A, measured=0x201, expected=0x3FE, reason=model.OFF_MAP)
        self.assertEqual(word, 0x2807FE5A)
        self.assertEqual(model.unpack_result(word), (0x5A, 0x201, 0x3FE, model.OFF_MAP))

    def test_map_write(self):
        self.assertEqual(model.max_range_setting(0x2C8), 1 << 75 | 0x2C8)
        self.assertEqual(model.pack_map_write(0x7FF, 0x0102030405060708), 0x7FF0102030405060708)

    def test_map_words(self):
        clearance = uniform_map(0)
        clearance[1][9] = 0x77
        clearance[127][127] = 0xFF
        words = model.map_words(clearance)
        self.assertEqual(words[0x11], 0x7700)
        self.assertEqual(words[0x7FF], 0xFF << 56)
        self.assertEqual(model.clearance_from_words(words), clearance)

    def test_bank(self):
        self.assertEqual(model.bank_of(0, 0), 0)
        self.assertEqual(model.bank_of(8, 0), 1)
        self.assertEqual(model.bank_of(0, 1), 2)
        self.assertEqual(model.bank_of(15, 3), 3)
        self.assertEqual(model.word_address(15, 3), 0x31)

    def test_load_words(self):
        self.assertEqual(model.range_words([0x12, 0x345, 0xFFFF]), [0x03450012, 0xFFFF])
        self.assertEqual(model.pose_word(0x3FFF, 0x1234, 0xBEEF), 0xBEEF12343FFF)
        self.assertEqual(model.unpack_pose(0xBEEF12343FFF), (0x3FFF, 0x1234, 0xBEEF))
        likelihood = list(range(64))
        likelihood[0] = -1
        words = model.likelihood_words(likelihood)
        self.assertEqual(words[0], 0x000300020001FFFF)
        self.assertEqual(len(model.table_words(DIRECTIONS, likelihood)), 272)


if __name__ == "__main__":
    unittest.main()
