#!/usr/bin/env python3
# =============================================================================
# test_tce_model.py : hand-computed checks of the reference model
# =============================================================================
import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import tce_model  # noqa: E402


def empty_weights(channels):
    return np.zeros((channels, tce_model.OUTPUT_CHANNELS, 4, 4), dtype=np.int64)


class OnePixel(unittest.TestCase):
    """H = W = 1, C = 1: the frame is the activation times each kernel."""

    def setUp(self):
        self.weights = empty_weights(1)
        self.weights[0, 0] = [[1, 2, 3, 4], [5, 6, 7, 8], [-1, -2, -3, -4], [127, -128, 0, 9]]
        self.weights[0, 15] = -128
        self.activations = np.array([[[-2]]])

    def test_frame(self):
        frame, _ = tce_model.run_layer(1, 1, 1, self.activations, self.weights)
        expected_0 = [[-2, -4, -6, -8], [-10, -12, -14, -16], [2, 4, 6, 8], [-254, 256, 0, -18]]
        self.assertEqual(frame.shape, (16, 4, 4))
        self.assertEqual(frame[0].tolist(), expected_0)
        self.assertEqual(frame[15].tolist(), [[256] * 4] * 4)
        self.assertEqual(int(np.abs(frame[1:15]).sum()), 0)

    def test_order(self):
        _, order = tce_model.run_layer(1, 1, 1, self.activations, self.weights)
        expected = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1),
                    (0, 2), (0, 3), (1, 2), (1, 3), (2, 2), (2, 3), (3, 2), (3, 3)]
        self.assertEqual(order, expected)

    def test_packing(self):
        beats = tce_model.result_beats(tce_model.transposed_convolution(self.activations, self.weights))
        self.assertEqual(len(beats), 16)
        word = tce_model.pack_result(beats[0])
        self.assertEqual(word & 0xFFFFFFFF, 0xFFFFFFFE)
        self.assertEqual(word >> (32 * 15), 256)
        self.assertEqual(tce_model.weight_words(self.weights)[0] & 0xFFFF, 0x0201)
        self.assertEqual(tce_model.weight_words(self.weights)[0] >> 120, 0x09)

    def test_plan(self):
        self.assertEqual(tce_model.planned_cycles(self.activations, 8), 16)
        self.assertEqual(tce_model.token_count(self.activations, 8), 2)

    def test_counters(self):
        # Two tokens and the flush's 16 beats, above two exports of eight cycles
        self.assertEqual(tce_model.nonzero_count(self.activations), 1)
        self.assertEqual(tce_model.cycles_lower_bound(self.activations, 8), 18)


class FourPixels(unittest.TestCase):
    """H = W = 2, C = 2: overlapping windows and two input channels."""

    def setUp(self):
        self.weights = empty_weights(2)
        self.weights[0, 0] = 1
        self.weights[1, 0] = 5
        self.activations = np.array([[[1, 2], [3, 4]], [[0, 0], [0, -1]]])

    def test_frame(self):
        frame, _ = tce_model.run_layer(2, 2, 2, self.activations, self.weights)
        expected_0 = [[1, 1, 3, 3, 2, 2],
                      [1, 1, 3, 3, 2, 2],
                      [4, 4, 5, 5, 1, 1],
                      [4, 4, 5, 5, 1, 1],
                      [3, 3, 2, 2, -1, -1],
                      [3, 3, 2, 2, -1, -1]]
        self.assertEqual(frame[0].tolist(), expected_0)
        self.assertEqual(int(np.abs(frame[1:]).sum()), 0)

    def test_order(self):
        _, order = tce_model.run_layer(2, 2, 2, self.activations, self.weights)
        self.assertEqual(len(order), 36)
        self.assertEqual(len(set(order)), 36)
        self.assertEqual(order[8:12], [(0, 4), (0, 5), (1, 4), (1, 5)])
        self.assertEqual(order[12:20], [(2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (5, 0), (5, 1)])
        self.assertEqual(order[-1], (5, 5))

    def test_stream(self):
        self.assertEqual(tce_model.activation_stream(self.activations, 8), [1, 0, 2, 0, 3, 0, 4, -1])
        self.assertEqual(tce_model.activation_stream(self.activations, 1), [1, 2, 3, 4, 0, 0, 0, -1])
        self.assertEqual(tce_model.activation_beats(self.activations, 8), [0xFF04000300020001])

    def test_plan(self):
        # One group: row 0 at 4 + 4 + 4, last row at 8 + 8 + 8.
        self.assertEqual(tce_model.planned_cycles(self.activations, 8), 36)
        # Two groups of one channel: group 0 rows at 12 each, group 1 rows 0 and 1.
        self.assertEqual(tce_model.planned_cycles(self.activations, 1), 12 + 12 + 12 + 24)
        self.assertEqual(tce_model.token_count(self.activations, 1), 1 + 4 + 4)

    def test_counters(self):
        self.assertEqual(tce_model.nonzero_count(self.activations), 5)
        # One group: three exports at 4 cycles and the last row's three at 8
        self.assertEqual(tce_model.cycles_lower_bound(self.activations, 8), 4 * 3 + 8 * 3)
        # Two groups: nine exports at 4 and three at 8, above 9 tokens and 16 beats
        self.assertEqual(tce_model.cycles_lower_bound(self.activations, 1), 4 * 9 + 8 * 3)


class LayerCounters(unittest.TestCase):
    """NONZERO and CYCLES against the largest layer and the measured runs."""

    # Cycles of the workload and sparse runs at G = 12, Nihal-TCE Specification, Section 8
    GROUP = 12
    WORKLOAD_CYCLES = 14612
    SPARSE_CYCLES = 6111

    def case_activations(self, name):
        entry = next(case for case in gen_cases.LIST if case[0] == name)
        _, rows, columns, channels, pattern, density, _, seed = entry
        return gen_cases.activations_of(rows, columns, channels, pattern, density, seed, self.GROUP)

    def test_widths(self):
        largest = np.ones((tce_model.MAX_CHANNELS, tce_model.MAX_ROWS, tce_model.MAX_COLUMNS), dtype=np.int64)
        self.assertEqual(tce_model.nonzero_count(largest), 14400)
        self.assertLess(tce_model.nonzero_count(largest), 1 << tce_model.NONZERO_BITS)
        self.assertEqual(tce_model.cycles_register(7), 7)
        self.assertEqual(tce_model.cycles_register(0xFFFFFFFF), 0xFFFFFFFF)
        self.assertEqual(tce_model.cycles_register((1 << 32) + 5), 0xFFFFFFFF)

    def test_workload(self):
        activations = self.case_activations("dense")
        bound = tce_model.cycles_lower_bound(activations, self.GROUP)
        self.assertEqual(tce_model.nonzero_count(activations), 14400)
        self.assertEqual(bound, 14400 + 1 + 16)
        self.assertLessEqual(bound, self.WORKLOAD_CYCLES)
        # the sparse plan overshoots dense input, so it cannot serve as the bound
        self.assertGreater(tce_model.planned_cycles(activations, self.GROUP), self.WORKLOAD_CYCLES)

    def test_sparse(self):
        activations = self.case_activations("sparse")
        bound = tce_model.cycles_lower_bound(activations, self.GROUP)
        self.assertEqual(tce_model.nonzero_count(activations), 3666)
        self.assertEqual(bound, 4 * 6 * 15 * 16 + 4 * 16)
        self.assertLessEqual(bound, self.SPARSE_CYCLES)


class Framing(unittest.TestCase):
    """FRAMING from act_tlast on the taken beats, release 1.4."""

    def test_beat_count(self):
        self.assertEqual(tce_model.beat_count(1, 1, 1), 1)
        self.assertEqual(tce_model.beat_count(1, 1, 8), 1)
        self.assertEqual(tce_model.beat_count(1, 1, 9), 2)
        self.assertEqual(tce_model.beat_count(2, 2, 8), 4)
        self.assertEqual(tce_model.beat_count(15, 15, 1), 29)
        self.assertEqual(tce_model.beat_count(15, 15, 64), 1800)

    def test_correct(self):
        self.assertFalse(tce_model.framing_error(2, 2, 8, [0, 0, 0, 1]))
        self.assertFalse(tce_model.framing_error(15, 15, 1, [0] * 28 + [1]))

    def test_early(self):
        self.assertTrue(tce_model.framing_error(2, 2, 8, [0, 1, 0, 1]))
        self.assertTrue(tce_model.framing_error(2, 2, 8, [1, 0, 0, 1]))
        self.assertTrue(tce_model.framing_error(15, 15, 1, [0] * 27 + [1, 1]))
        self.assertTrue(tce_model.framing_error(1, 15, 3, [1, 0, 0, 0, 0, 0]))

    def test_missing(self):
        self.assertTrue(tce_model.framing_error(2, 2, 8, [0, 0, 0, 0]))
        self.assertTrue(tce_model.framing_error(1, 1, 9, [0, 0]))
        self.assertFalse(tce_model.framing_error(1, 1, 9, [0, 1]))

    def test_one_beat(self):
        for channels in (1, 8):
            self.assertFalse(tce_model.framing_error(1, 1, channels, [1]))
            self.assertTrue(tce_model.framing_error(1, 1, channels, [0]))

    def test_cut_layer(self):
        # beats that the core reset kept from the layer are not judged
        self.assertFalse(tce_model.framing_error(2, 2, 8, [0, 0]))
        self.assertTrue(tce_model.framing_error(2, 2, 8, [0, 1]))
        self.assertFalse(tce_model.framing_error(2, 2, 8, []))
        with self.assertRaises(ValueError):
            tce_model.framing_error(2, 2, 8, [0, 0, 0, 1, 0])

    def test_late(self):
        # act_tlast one beat late lands on the next layer's first beat
        self.assertEqual(tce_model.stream_framing([(2, 2, 8), (1, 1, 1)], [0, 0, 0, 0, 1]), [True, False])
        self.assertEqual(tce_model.stream_framing([(2, 2, 20), (2, 2, 8)], [0] * 10 + [1, 0, 0, 1]), [True, True])
        with self.assertRaises(ValueError):
            tce_model.stream_framing([(2, 2, 8)], [0, 0, 0, 1, 1])


if __name__ == "__main__":
    unittest.main()
