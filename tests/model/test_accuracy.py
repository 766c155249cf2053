"""The drift run's draw at the edge of the range, of model/accuracy.py."""

import unittest
from unittest import mock

import numpy as np

import helpers  # noqa: F401
import accuracy
import cfu_arith as arith
import matrices
import range_check


class EdgeDraw(unittest.TestCase):
    def test_factors_lie_inside_the_range(self):
        indices = list(range(0, accuracy.edge_grid_size(), 7)) + [accuracy.edge_grid_size(), accuracy.edge_grid_size() + 5]
        for index in indices:
            lower = matrices.to_array(accuracy.edge_factor(1, index))
            gram = np.diag(lower @ lower.conj().T).real
            self.assertTrue(range_check.parts_within(lower), index)
            self.assertLess(np.max(gram), range_check.DIAGONAL_LIMIT, index)
            self.assertGreater(np.max(gram), 1.69, index)

    def test_grid_rows_are_filled_at_one_phase(self):
        index = 4 * accuracy.EDGE_PHASES + 3          # d = 0.85, 45 degrees
        lower = matrices.to_array(accuracy.edge_factor(1, index))
        self.assertTrue(np.allclose(np.diag(lower).real, 0.85, atol=1 / 16384))
        off = lower[np.tril_indices(16, -1)]
        self.assertTrue(np.allclose(np.angle(off), np.pi / 4, atol=1e-3))
        gram = np.diag(lower @ lower.conj().T).real
        # Row 1's single entry stops at EDGE_ENTRY; the later rows reach the fill
        self.assertAlmostEqual(abs(lower[1, 0]), accuracy.EDGE_ENTRY, delta=1e-4)
        self.assertTrue(np.allclose(gram[2:], accuracy.EDGE_FILL, atol=2e-3))

    def test_nearly_singular_factor_ends_indefinite_with_zero_vectors(self):
        # d = 0.5 at 150 degrees: the smallest eigenvalue of A is below 0.001 LSB
        factor = accuracy.edge_factor(1, 10)
        lower = matrices.to_array(factor)
        self.assertLess(np.linalg.eigvalsh(lower @ lower.conj().T)[0] * 16384, 1e-3)
        zero = [(0, 0)] * 16
        self.assertEqual(arith.pair(factor, zero, zero)[1], arith.INDEFINITE)

    def test_drift_refuses_a_factor_outside_the_range(self):
        # Gram diagonals below 1.9, but one part beyond +-1
        matrix = 0.5 * np.eye(16, dtype=complex)
        matrix[3, 1] = 1.2
        big = arith.factor_from_matrix(matrix)
        with mock.patch.object(accuracy, "edge_factor", return_value=big):
            with self.assertRaises(ValueError):
                accuracy.drift(1, 0, 2, "zero", "edge")

    def test_drift_reports_a_stop(self):
        marks, stop, smallest = accuracy.drift(1, 10, 3, "zero", "edge")
        self.assertEqual(stop, (1, arith.INDEFINITE))
        self.assertEqual(marks, {})
        self.assertLess(smallest, 1e-6)


if __name__ == "__main__":
    unittest.main()
