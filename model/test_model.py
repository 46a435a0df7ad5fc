# ==============================================================================
#  test_model.py
#  Checks of the reference model against the specification
# ==============================================================================

import random
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import csu_model as model
import gen_vectors

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

UNIT_BOX = (1 << 30, 0, 0, 1 << 30, 0, 1 << 30)


def spline(t):
    return ((1 - t) ** 3 / 6,
            (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
            (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6,
            t ** 3 / 6)


# ------------------------------------------------------------------------------
#  Rounding
# ------------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_ties(self):
        self.assertEqual([model.rnd16(v << 15) for v in (-3, -1, 1, 3)], [-1, 0, 1, 2])
        self.assertEqual([model.rnd16((v << 15) - 1) for v in (-1, 1)], [-1, 0])
        self.assertEqual([model.div6(a) for a in (2, 3, 8, 9)], [0, 1, 1, 2])


# ------------------------------------------------------------------------------
#  B-spline weights
# ------------------------------------------------------------------------------

class WeightTest(unittest.TestCase):

    def test_stated_values(self):
        self.assertEqual(model.weights(0), (10923, 43690, 10923, 0))
        self.assertEqual(model.weights(65535), (0, 10923, 43691, 10922))

    def test_sum_and_range_every_w(self):
        for w in range(1 << 16):
            spread = model.weights(w)
            self.assertEqual(sum(spread), 1 << 16, f"w = {w}")
            self.assertTrue(all(0 <= weight <= 0xFFFF for weight in spread), f"w = {w}")

    def test_close_to_exact_spline(self):
        for w in range(1 << 16):
            exact = spline(w / 65536)
            for weight, value in zip(model.weights(w), exact):
                self.assertLessEqual(abs(weight / 65536 - value), 2 ** -14, f"w = {w}")


# ------------------------------------------------------------------------------
#  Transform and index
# ------------------------------------------------------------------------------

class TransformTest(unittest.TestCase):

    def test_negative_coordinate(self):
        fx, fy, fz = model.transform(UNIT_BOX, -(5 << 18), -1, -(1 << 31))
        self.assertEqual(fx, 0xC0000000)
        self.assertEqual(fy, 0xFFFFF000)
        self.assertEqual(fz, 0)

    def test_fraction_of_exact_sum(self):
        rng = random.Random(11)
        for _ in range(2000):
            box = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(6)]
            x, y, z = (rng.randrange(-(1 << 31), 0) for _ in range(3))
            h00, h01, h02, h11, h12, h22 = box
            sums = (h00 * x + h01 * y + h02 * z, h11 * y + h12 * z, h22 * z)
            for fraction, total in zip(model.transform(box, x, y, z), sums):
                exact = Fraction(total, 1 << 50) % 1
                self.assertTrue(0 <= fraction < 1 << 32)
                self.assertEqual(fraction, int(exact * (1 << 32)))

    def test_index_range(self):
        rng = random.Random(12)
        for size in range(4, 17):
            for fraction in [0, 0xFFFFFFFF] + [rng.randrange(1 << 32) for _ in range(500)]:
                m, w = model.grid_index(fraction, size)
                self.assertTrue(0 <= m < size)
                self.assertEqual(Fraction(m) + Fraction(w, 1 << 16),
                                 Fraction(fraction * size >> 16, 1 << 16))

    def test_negative_position_on_grid_line(self):
        box = (round(0.1 * (1 << 30)), 0, 0, 1 << 30, 0, 1 << 30)
        fx, _, _ = model.transform(box, -(5 << 18), 0, 0)
        self.assertEqual(model.grid_index(fx, 16), (14, 0))


# ------------------------------------------------------------------------------
#  Stencil and conflicts
# ------------------------------------------------------------------------------

class ScheduleTest(unittest.TestCase):

    def odd_stencil(self):
        return (model.stencil_indices(2, 9),
                model.stencil_indices(2, 9),
                model.stencil_indices(2, 5))

    def test_stencil_wraps(self):
        self.assertEqual(self.odd_stencil(), ((8, 0, 1, 2), (8, 0, 1, 2), (4, 0, 1, 2)))
        self.assertEqual(model.stencil_indices(15, 16), (12, 13, 14, 15))

    def test_odd_atom_cycles(self):
        indices = self.odd_stencil()
        self.assertEqual(model.group_cycles(indices)[0], 8)
        self.assertEqual(model.atom_cycles(indices, 8), (27, 19))
        self.assertEqual(model.atom_cycles(indices, 4), (28, 12))

    def test_even_grid_has_no_conflicts(self):
        for m in range(16):
            indices = (model.stencil_indices(m, 16),
                       model.stencil_indices(m % 8, 8),
                       model.stencil_indices(m % 6, 6))
            self.assertEqual(model.atom_cycles(indices, 8), (8, 0))
            self.assertEqual(model.atom_cycles(indices, 4), (16, 0))

    def test_conflict_counter(self):
        state = model.reset()
        model.apply(state, (9, 9, 5), UNIT_BOX)
        step = (1 << 20) // 9
        atom = (2 * step + step // 2, 2 * step + step // 2, (5 << 20) // 10, 1 << 28)
        conflicts, _ = model.run_timestep(state, [atom, atom])
        self.assertEqual(conflicts, 38)
        self.assertEqual((state["ATOMS"], state["CONFLICTS"], state["TIMESTEPS"]), (2, 38, 1))


# ------------------------------------------------------------------------------
#  Mesh and readout
# ------------------------------------------------------------------------------

class MeshTest(unittest.TestCase):

    def test_beat_counts(self):
        for grid, count in (((16, 16, 8), 256), ((8, 8, 4), 32),
                            ((9, 9, 5), 75), ((16, 16, 6), 192)):
            self.assertEqual(model.beat_count(grid), count)
            self.assertEqual(len(model.readout(model.clear_mesh(), grid)), count)

    def test_every_point_once(self):
        for grid in ((16, 16, 8), (9, 13, 5), (15, 8, 6)):
            mesh = model.clear_mesh()
            places = set()
            for gx in range(grid[0]):
                for gy in range(grid[1]):
                    for gz in range(grid[2]):
                        places.add(model.locate(gx, gy, gz))
                        model.add_point(mesh, gx, gy, gz, (gx << 16) | (gy << 8) | gz | 1 << 24)
            self.assertEqual(len(places), grid[0] * grid[1] * grid[2])

            seen = []
            beats = model.readout(mesh, grid)
            for n, (data, last) in enumerate(beats):
                self.assertEqual(last, n == len(beats) - 1)
                seen.extend(value for value in data if value)
            expected = [(gx << 16) | (gy << 8) | gz | 1 << 24
                        for gx in range(grid[0]) for gy in range(grid[1]) for gz in range(grid[2])]
            self.assertEqual(sorted(seen), sorted(expected))
            self.assertEqual(mesh, model.clear_mesh())

    def test_beat_layout(self):
        mesh = model.clear_mesh()
        model.add_point(mesh, 3, 5, 4, 7)
        beats = model.readout(mesh, (9, 9, 6))
        data, _ = beats[(1 * 5 + 2) * 3 + 2]
        self.assertEqual(data, [0, 0, 0, 7, 0, 0, 0, 0])

    def test_halves_kept_apart(self):
        mesh = model.clear_mesh()
        model.add_point(mesh, 0, 0, 0, 0xFFFFFFFF)
        model.add_point(mesh, 0, 0, 0, 2)
        model.add_point(mesh, 0, 0, 2, -1)
        self.assertEqual(mesh[0][0], 0xFFFFFFFF_00000001)

    def test_total_charge(self):
        # The sixteen rounded wxy products may sum to 65536 +- 8, so the error grows
        # by up to 8/65536 of q on top of 34 LSB of rounding
        rng = random.Random(13)
        charges = [1 << 28, -(1 << 28), (1 << 31) - 1, -(1 << 31), 1, 0]
        for _ in range(3000):
            spread = [model.weights(rng.randrange(1 << 16)) for _ in range(3)]
            for q in charges + [rng.randrange(-(1 << 31), 1 << 31)]:
                total = sum(model.point_values(q, *spread).values())
                self.assertLessEqual(abs(total - q), 34 + abs(q) / 8192, f"q = {q}")

    def test_small_charge_total(self):
        rng = random.Random(14)
        for _ in range(3000):
            spread = [model.weights(rng.randrange(1 << 16)) for _ in range(3)]
            q = rng.randrange(-(1 << 16), 1 << 16)
            total = sum(model.point_values(q, *spread).values())
            self.assertLessEqual(abs(total - q), 64, f"q = {q}")


# ------------------------------------------------------------------------------
#  Timestep sequence
# ------------------------------------------------------------------------------

class SequenceTest(unittest.TestCase):

    def test_mesh_cleared_between_timesteps(self):
        rng = random.Random(15)
        first = [tuple(rng.randrange(1 << 32) for _ in range(4)) for _ in range(40)]
        second = [tuple(rng.randrange(1 << 32) for _ in range(4)) for _ in range(3)]

        state = model.reset()
        model.apply(state, (15, 16, 5), UNIT_BOX)
        model.run_timestep(state, first)
        model.apply(state, (9, 11, 6), UNIT_BOX)
        _, carried = model.run_timestep(state, second)

        fresh = model.reset()
        model.apply(fresh, (9, 11, 6), UNIT_BOX)
        _, alone = model.run_timestep(fresh, second)
        self.assertEqual(carried, alone)
        self.assertEqual((state["ATOMS"], state["TIMESTEPS"]), (43, 2))

    def test_empty_timestep(self):
        state = model.reset()
        model.apply(state, (8, 8, 4), UNIT_BOX)
        conflicts, beats = model.run_timestep(state, [])
        self.assertEqual(conflicts, 0)
        self.assertEqual(len(beats), 32)
        self.assertTrue(all(value == 0 for data, _ in beats for value in data))

    def test_sums_wrap(self):
        state = model.reset()
        model.apply(state, (8, 8, 4), UNIT_BOX)
        atom = (0, 0, 0, (1 << 31) - 1)
        _, beats = model.run_timestep(state, [atom] * 8)

        _, spread = model.stencil((8, 8, 4), UNIT_BOX, atom)
        single = model.point_values(atom[3], *spread)[1, 1, 1]
        indices = (model.stencil_indices(0, 8), model.stencil_indices(0, 8), model.stencil_indices(0, 4))
        gx, gy, gz = indices[0][1], indices[1][1], indices[2][1]
        beat = ((gx // 2) * 4 + gy // 2) * 2 + gz // 2
        k = 4 * (gz & 1) + 2 * (gy & 1) + (gx & 1)
        self.assertGreater(8 * single, 1 << 32)
        self.assertEqual(beats[beat][0][k], (8 * single) & 0xFFFFFFFF)

    def test_grid_range(self):
        state = model.reset()
        model.apply(state, (8, 8, 4), UNIT_BOX)
        model.apply(state, (16, 16, 8), UNIT_BOX)
        for grid in ((7, 8, 4), (8, 17, 4), (8, 8, 3), (8, 8, 9)):
            with self.assertRaises(ValueError):
                model.apply(state, grid, UNIT_BOX)


# ------------------------------------------------------------------------------
#  Vector files
# ------------------------------------------------------------------------------

class VectorTest(unittest.TestCase):

    def test_files_match_model(self):
        with tempfile.TemporaryDirectory() as folder:
            for name, seed, build, holds in gen_vectors.FILES:
                path = Path(folder) / name
                gen_vectors.write_vectors(path, seed, holds, build(random.Random(seed)))
                committed = CASES / name
                self.assertTrue(committed.is_file(), f"{committed} is missing")
                self.assertEqual(committed.read_text(), path.read_text(),
                                 f"{name} is out of date, run model/gen_vectors.py")


if __name__ == "__main__":
    unittest.main()
