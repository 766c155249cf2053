import filecmp
import os
import tempfile
import unittest

import numpy as np

import helpers  # noqa: F401
import cfu_arith as arith
import matrices
import vectors


def gram_error_lsb(factor, x, y, result):
    """Largest entry of R R^H - (L L^H + x x^H - y y^H), in units of 2^-14."""
    lower = matrices.to_array(factor)
    xs = matrices.vector_to_array(x)
    ys = matrices.vector_to_array(y)
    target = lower @ lower.conj().T + np.outer(xs, xs.conj()) - np.outer(ys, ys.conj())
    new = matrices.to_array(result)
    return float(np.max(np.abs(new @ new.conj().T - target))) * (1 << 14)


def perturbation_lsb(factor, x, y, reference, seed=5):
    """Median change of the exact result when the input factor moves by one LSB."""
    rng = np.random.default_rng(seed)
    lower = matrices.to_array(factor)
    xs = matrices.vector_to_array(x)
    ys = matrices.vector_to_array(y)
    changes = []
    for _ in range(8):
        step = rng.integers(-1, 2, (16, 16)) + 1j * rng.integers(-1, 2, (16, 16))
        moved = lower + np.tril(step) / (1 << 14)
        moved[np.diag_indices(16)] = moved[np.diag_indices(16)].real
        target = moved @ moved.conj().T + np.outer(xs, xs.conj()) - np.outer(ys, ys.conj())
        changes.append(np.max(np.abs(np.linalg.cholesky(target) - reference)))
    return float(np.median(changes)) * (1 << 14)


class Fade(unittest.TestCase):

    def test_ratios_near_limit(self):
        for factor, x, y in vectors.fade_pairs():
            ratios = np.array(matrices.downdate_ratios(factor, x, y))
            self.assertGreaterEqual(np.sum(np.abs(ratios - 0.9) < 0.01), 3)

    def test_close_to_double(self):
        for factor, x, y in vectors.fade_pairs():
            result, code = arith.pair(factor, x, y)
            self.assertEqual(code, arith.FACTOR)
            self.assertLess(gram_error_lsb(factor, x, y, result), 8)
            reference = matrices.reference_pair(factor, x, y)
            bound = 4 * perturbation_lsb(factor, x, y, reference)
            self.assertLess(matrices.error_lsb(result, reference), bound)

    def test_beyond_limit(self):
        self.assertEqual(arith.pair(*vectors.beyond_limit_pair())[1], arith.INDEFINITE)


class RangeExtension(unittest.TestCase):

    def test_every_range_in_each_pair(self):
        for factor, x, y in vectors.range_pairs():
            self.assertEqual(arith.pair(factor, x, y)[1], arith.FACTOR)
            self.assertEqual(set(vectors.downdate_ranges(factor, x, y)), {0, 1, 2, 3})

    def test_limit_pairs(self):
        for column, excess in vectors.LIMIT_CASES:
            factor, x, y = vectors.limit_pair(column, excess)
            self.assertEqual(vectors.limit_excess(factor, x, y, column), excess)
            expected = arith.INDEFINITE if excess > 0 else arith.FACTOR
            self.assertEqual(arith.pair(factor, x, y)[1], expected)

    def test_overflowed_update_leaves_no_positive_diagonal(self):
        factor, x, y = vectors.overflow_then_indefinite_pair()
        updated, status = arith.modify(arith.UPDATE, factor, x)
        self.assertTrue(status.overflow)
        self.assertLessEqual(updated[0][0][0], 0)
        self.assertEqual(arith.pair(factor, x, y)[1], arith.INDEFINITE)


class Files(unittest.TestCase):

    def test_committed_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            names = []
            for build in vectors.CASES:
                case = build()
                case.write(folder)
                names += ["%s.%s.hex" % (case.name, s) for s in ("in", "pair", "other")]
            match, mismatch, errors = filecmp.cmpfiles(folder, vectors.CASES_PATH,
                                                       names, shallow=False)
            self.assertEqual(mismatch + errors, [])
            self.assertEqual(len(match), 39)

    def test_sizes(self):
        total = 0
        for name in os.listdir(vectors.CASES_PATH):
            path = os.path.join(vectors.CASES_PATH, name)
            total += os.path.getsize(path)
            if name.endswith(".hex"):
                with open(path) as handle:
                    lines = handle.read().splitlines()
                limit = 1 << 17 if name.endswith(".in.hex") else 1 << 18
                self.assertLess(len(lines), limit)
                self.assertEqual(lines[-1][0 if name.endswith(".in.hex") else 4], "f")
        self.assertLess(total, 3 << 20)


if __name__ == "__main__":
    unittest.main()
