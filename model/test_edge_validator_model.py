import math
import random
import unittest

from edge_validator_model import (
    COLLISION, FREE, INVALID_COUNT, NO_CLEARANCE, Configuration, Descriptor, Grid, bank_conflict,
    bisection_order, check_edge, grid_split, interpolate_joint, interpolated_distance, link_frames,
    place_sphere, rnd14, sample_parameters, sine_cosine, sphere_clearance, sphere_pairs)


def quarter_wave_table():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        sine = round(16384 * math.sin(angle)) & 0xFFFF
        cosine = round(16384 * math.cos(angle)) & 0xFFFF
        table.append(sine << 16 | cosine)
    return table


def constant_grid(value):
    return Grid(bytes([value]) * 32 ** 3)


class SampleTests(unittest.TestCase):
    def test_bisection_order(self):
        self.assertEqual(bisection_order(5), [0, 4, 2, 1, 3])
        self.assertEqual(bisection_order(1), [0])
        self.assertEqual(bisection_order(2), [0, 1])
        self.assertEqual(bisection_order(0), [])
        self.assertEqual(bisection_order(32)[:6], [0, 16, 8, 24, 4, 20])
        self.assertEqual(bisection_order(32)[-1], 31)
        for count in range(1, 33):
            self.assertEqual(sorted(bisection_order(count)), list(range(count)))

    def test_sample_parameters(self):
        self.assertEqual(sample_parameters(1), [0])
        self.assertEqual(sample_parameters(2), [0, 65536])
        self.assertEqual(sample_parameters(3), [0, 32768, 65536])
        self.assertEqual(sample_parameters(4), [0, 21845, 43690, 65536])
        self.assertEqual(sample_parameters(32)[30:], [30 * 2114, 65536])

    def test_interpolation(self):
        self.assertEqual(interpolate_joint(100, -100, 32768), 0)
        self.assertEqual(interpolate_joint(-32768, 32767, 65536), 32767)
        self.assertEqual(interpolate_joint(-32768, 32767, 0), -32768)
        self.assertEqual(interpolate_joint(0, -3, 32768), -2)     # floor of -1.5
        self.assertEqual(interpolate_joint(32767, -32768, 32768), -1)

    def test_rnd14(self):
        self.assertEqual(rnd14(8191), 0)
        self.assertEqual(rnd14(8192), 1)
        self.assertEqual(rnd14(-8192), 0)
        self.assertEqual(rnd14(-8193), -1)


class SineTests(unittest.TestCase):
    def setUp(self):
        self.table = quarter_wave_table()

    def test_quadrants(self):
        self.assertEqual(sine_cosine(self.table, 0), (0, 16384))
        self.assertEqual(sine_cosine(self.table, 16384), (16384, 0))
        self.assertEqual(sine_cosine(self.table, -16384), (-16384, 0))
        self.assertEqual(sine_cosine(self.table, -32768), (0, -16384))
        self.assertEqual(sine_cosine(self.table, 32767), (0, -16384))

    def test_rounding_to_entry(self):
        self.assertEqual(sine_cosine(self.table, 31), sine_cosine(self.table, 0))
        self.assertEqual(sine_cosine(self.table, 32), (101, 16384))
        self.assertEqual(sine_cosine(self.table, -1), (0, 16384))
        self.assertEqual(sine_cosine(self.table, 16384 + 64), (16384, -101))

    def test_against_float(self):
        for angle in range(-32768, 32768, 97):
            sine, cosine = sine_cosine(self.table, angle)
            turn = 2 * math.pi * angle / 65536
            self.assertAlmostEqual(sine / 16384, math.sin(turn), delta=0.004)
            self.assertAlmostEqual(cosine / 16384, math.cos(turn), delta=0.004)


class KinematicsTests(unittest.TestCase):
    def setUp(self):
        self.config = Configuration()
        self.config.sine = quarter_wave_table()
        self.config.write(0x020, 1000)
        self.config.write(0x024, 0xFFFF & -2000)
        self.config.write(0x028, 300)

    def test_zero_angles_add_offsets(self):
        for link in range(7):
            self.config.write(0x040 + 16 * link, (20 * link) << 16 | (100 + link))
            self.config.write(0x044 + 16 * link, 7 * link)
        rotation, origin = link_frames(self.config, [0] * 7)[6]
        self.assertEqual(rotation, [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]])
        self.assertEqual(origin, [1000 + 721, -2000 + 420, 300 + 147])

    def test_quarter_turn_and_twist(self):
        self.config.write(0x040, 500)                    # px
        self.config.write(0x044, 1 << 16)                # twist of one quarter turn
        rotation, origin = link_frames(self.config, [16384] + [0] * 6)[0]
        self.assertEqual(origin, [1000, -1500, 300])
        self.assertEqual(rotation, [[0, 0, 16384], [16384, 0, 0], [0, 16384, 0]])
        self.assertEqual(place_sphere((rotation, origin), (10, 20, 30)), [1030, -1490, 320])

    def test_against_float(self):
        rng = random.Random(5)
        twists = [3, 1, 1, 3, 3, 1, 0]
        offsets = [(0, 0, 1088), (0, 0, 0), (0, 0, 1280), (0, 0, 0), (0, 0, 1280), (0, 0, 0), (0, 0, 403)]
        for link in range(7):
            px, py, pz = offsets[link]
            self.config.write(0x040 + 16 * link, (py & 0xFFFF) << 16 | (px & 0xFFFF))
            self.config.write(0x044 + 16 * link, twists[link] << 16 | (pz & 0xFFFF))
        for _ in range(20):
            angles = [rng.randrange(-32768, 32768) for _ in range(7)]
            frames = link_frames(self.config, angles)
            rotation = [[1.0, 0, 0], [0, 1.0, 0], [0, 0, 1.0]]
            origin = [1000.0, -2000.0, 300.0]
            for link in range(7):
                q = 2 * math.pi * angles[link] / 65536
                c, s = math.cos(q), math.sin(q)
                turned = [[row[0] * c + row[1] * s, row[1] * c - row[0] * s, row[2]] for row in rotation]
                origin = [origin[r] + sum(turned[r][k] * offsets[link][k] for k in range(3)) for r in range(3)]
                for _ in range(twists[link]):
                    turned = [[row[0], row[2], -row[1]] for row in turned]
                rotation = turned
                fixed_rotation, fixed_origin = frames[link]
                for r in range(3):
                    self.assertAlmostEqual(fixed_origin[r], origin[r], delta=40)
                    for k in range(3):
                        self.assertAlmostEqual(fixed_rotation[r][k] / 16384, rotation[r][k], delta=0.01)


class ClearanceTests(unittest.TestCase):
    def test_constant_grid_at_origin(self):
        grid = constant_grid(37)
        self.assertEqual(interpolated_distance(grid, (0, 0, 0), (0, 0, 0)), 37 * 16)
        self.assertEqual(sphere_clearance(grid, [-4096, -4096, -1024], [-4096, -4096, -1024], 100), 37 * 16 - 100)
        self.assertEqual(sphere_clearance(grid, [0, 0, 0], [1234, 5678, 3000], 0), 37 * 16)

    def test_linear_grid(self):
        grid = Grid()
        for x in range(32):
            for y in range(32):
                for z in range(32):
                    grid.set_voxel(x, y, z, x)
        self.assertEqual(grid_split(1000, 0), (3, 232))
        self.assertEqual(sphere_clearance(grid, [0, 0, 0], [1000, 700, 2000], 10), (3 * 256 + 232) // 16 - 10)

    def test_clamping(self):
        self.assertEqual(grid_split(-5000, -4096), (0, 0))
        self.assertEqual(grid_split(-4096 + 7935, -4096), (30, 255))
        self.assertEqual(grid_split(30000, -4096), (30, 255))
        grid = Grid()
        grid.set_voxel(31, 0, 0, 255)
        self.assertEqual(interpolated_distance(grid, (30, 0, 0), (255, 0, 0)), (255 * 255) // 16)

    def test_bilinear_corner(self):
        grid = Grid()
        grid.set_voxel(1, 1, 1, 160)
        # e(1,1) = 160*128, h(1) = (160*128*128) >> 8, v = (h(1)*128) >> 8
        expected = ((((160 * 128) * 128) >> 8) * 128 >> 8) >> 4
        self.assertEqual(interpolated_distance(grid, (0, 0, 0), (128, 128, 128)), expected)
        self.assertEqual(expected, 320)

    def test_beats_round_trip(self):
        rng = random.Random(1)
        grid = Grid(bytes(rng.randrange(256) for _ in range(32 ** 3)))
        beats = grid.beats()
        self.assertEqual(len(beats), 2048)
        self.assertEqual(beats[3] & 0xFF, grid.voxel(16, 1, 0))
        self.assertEqual(beats[64] >> 120, grid.voxel(15, 0, 1))
        self.assertEqual(Grid.from_beats(beats).distances, grid.distances)

    def test_bank_conflict(self):
        origin = [0, 0, 0]
        self.assertTrue(bank_conflict([100, 100, 300], [900, 100, 300], origin))
        self.assertFalse(bank_conflict([100, 100, 300], [100, 100, 812], origin))
        self.assertTrue(bank_conflict([100, 100, 300], [100, 100, 556], origin))


class EdgeTests(unittest.TestCase):
    def setUp(self):
        self.config = Configuration()
        self.config.sine = quarter_wave_table()
        self.config.write(0x048, 2)
        self.config.write(0x800, 0)
        self.config.write(0x804, 100 << 16)
        self.config.write(0x808, 256)
        self.config.write(0x80C, 300 << 16)

    def test_special_counts(self):
        grid = constant_grid(10)
        result = check_edge(self.config, grid, Descriptor([0] * 7, [0] * 7, 77, 0))
        self.assertEqual((result.verdict, result.sample, result.clearance), (FREE, 0, NO_CLEARANCE))
        self.assertEqual(result.word(), 77 | 0x7FFF << 32)
        for count in range(33, 64):
            result = check_edge(self.config, grid, Descriptor([0] * 7, [0] * 7, 5, count))
            self.assertEqual(result.word(), 5 | 2 << 16)
            self.assertEqual(result.verdict, INVALID_COUNT)

    def test_free_and_colliding(self):
        result = check_edge(self.config, constant_grid(20), Descriptor([0] * 7, [0] * 7, 1, 4))
        self.assertEqual((result.verdict, result.clearance), (FREE, 320 - 300))
        result = check_edge(self.config, constant_grid(10), Descriptor([0] * 7, [0] * 7, 1, 5))
        self.assertEqual((result.verdict, result.sample, result.clearance), (COLLISION, 0, 160 - 300))
        self.assertEqual(result.collide_mask(), 0x1F)

    def test_reported_sample_is_first_in_bisection_order(self):
        self.config.write(0x010, 0)
        self.config.write(0x040, 512)
        self.config.write(0x048, 1)
        grid = constant_grid(20)
        for x in range(2, 32):
            for y in range(32):
                for z in range(32):
                    grid.set_voxel(x, y, z, 0)
        # The sphere sits at x = 512 * cos(q); it collides for the samples near q = 0.
        result = check_edge(self.config, grid, Descriptor([-16384] + [0] * 6, [0] * 7, 9, 5))
        self.assertEqual(result.verdict, COLLISION)
        self.assertEqual(result.collide_mask(), 0b11000)
        self.assertEqual(result.sample, 4)

    def test_strobes(self):
        self.config.write(0x010, 0x1234)
        self.config.write(0x010, 0xABCD, 0x2)
        self.assertEqual(self.config.grid_origin()[0], signed16(0xAB34))
        self.config.write(0x400, 0xFFFFFFFF, 0x7)
        self.assertEqual(self.config.sine[0], quarter_wave_table()[0])
        self.config.write(0x800, 0x00110022, 0xC)
        self.assertEqual(self.config.sphere(0)[:2], (0, 0x11))

    def test_pairs(self):
        for link, count in enumerate([19, 19, 18, 18, 18, 18, 18]):
            self.config.write(0x048 + 16 * link, count)
        pairs = sphere_pairs(self.config)
        self.assertEqual(len(pairs), 65)
        self.assertEqual(pairs[9], (18,))
        self.assertEqual(pairs[10], (19, 20))
        self.assertFalse(self.config.model_error())
        self.config.write(0x048, 20)
        self.assertTrue(self.config.model_error())


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


if __name__ == '__main__':
    unittest.main()
