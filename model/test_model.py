# =============================================================================
# test_model.py : framing and arithmetic tests of the reference model
# =============================================================================

import cmath
import math
import random
import sys
import unittest

import txpe_model as model

# C1 of the default set by k mod 8, as the specification lists it
DEFAULT_C1 = [(8192, 0), (5793, -5793), (0, -8192), (-5793, -5793),
              (-8192, 0), (-5793, 5793), (0, 8192), (5793, 5793)]


def response_reports(gain_i, gain_q, pol_gains=None):
    """Reports whose inverse is the wanted per-bin gain of each tributary."""
    reports = []
    for k in range(129):
        for t in range(4):
            gain = (gain_i, gain_q)[t % 2](k)
            h = 1.0 / gain
            reports.append((model.round_away(16384 * h.real),
                            model.round_away(16384 * h.imag)))
    return reports


def spectrum(taps, k):
    return sum(v * cmath.exp(-2j * math.pi * m * k / 256) for m, v in taps.items())


def sample(block, n):
    return block[n] if 0 <= n < len(block) else (0, 0)


def linear_output(block, taps_i, taps_q):
    """Kept samples of the linear convolution, delayed by the bulk delay."""
    out = []
    for n in range(model.OVERLAP, model.BLOCK):
        re = sum(v * sample(block, n - 32 - m)[0] for m, v in taps_i.items())
        im = sum(v * sample(block, n - 32 - m)[1] for m, v in taps_q.items())
        out.append((re, im))
    return out


def random_block(seed, amplitude=1500):
    rng = random.Random(seed)
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(model.BLOCK)]


def worst_error(got, want):
    return max(max(abs(g[0] - w[0]), abs(g[1] - w[1])) for g, w in zip(got, want))


class Framing(unittest.TestCase):

    def check(self, taps_i, taps_q, limit):
        reports = response_reports(lambda k: spectrum(taps_i, k),
                                   lambda k: spectrum(taps_q, k))
        words = model.coefficient_set(reports, lam=1)
        for seed in range(4):
            block = random_block(seed)
            for pol in (0, 1):
                got = model.process_block(block, words, pol)
                want = linear_output(block, taps_i, taps_q)
                self.assertLessEqual(worst_error(got, want), limit)

    def test_two_sided_response(self):
        taps = {-32: 0.1, -3: -0.1, 0: 1.0, 3: -0.1, 32: 0.1}
        self.check(taps, taps, 8)

    def test_one_sample_advance(self):
        self.check({-1: 1.0}, {-1: 1.0}, 8)

    def test_tributaries_apart(self):
        self.check({0: 1.0, 7: 0.25}, {0: 0.8, -9: -0.2}, 8)

    def test_span_limit(self):
        # a tap 33 samples late leaves the exact window and must show
        reports = response_reports(lambda k: spectrum({33: 1.0}, k),
                                   lambda k: spectrum({33: 1.0}, k))
        words = model.coefficient_set(reports, lam=1)
        block = random_block(9)
        got = model.process_block(block, words, 0)
        want = linear_output(block, {33: 1.0}, {33: 1.0})
        self.assertGreater(worst_error(got, want), 100)


class Arithmetic(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(-1, 1), -1)
        self.assertEqual(model.rnd(-2, 1), -1)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)

    def test_full_scale_forward(self):
        # worst-case inputs for every bin and stage stay inside 16 bits
        for k in (0, 1, 37, 128, 255):
            block = []
            for n in range(256):
                w = cmath.exp(2j * math.pi * n * k / 256)
                block.append((2047 if w.real >= 0 else -2048,
                              2047 if w.imag >= 0 else -2048))
            bins = model.forward(block)
            peak = max(max(abs(b[0]), abs(b[1])) for b in bins)
            self.assertLess(peak, 32767)

    def test_identity(self):
        block = random_block(3, 2047)
        got = model.process_block(block, model.identity_set(), 1)
        self.assertLessEqual(worst_error(got, block[model.OVERLAP:]), 8)

    def test_default_set_delay(self):
        # the set used before any set is active delays by 32 samples, like
        # every computed set, so a reset slice stays aligned with the others
        block = random_block(4, 2047)
        delay = model.BULK_DELAY
        got = model.process_block(block, None, 0)
        self.assertLessEqual(worst_error(got, block[model.OVERLAP - delay:model.BLOCK - delay]), 8)
        flat = model.coefficient_set([(16384, 0)] * model.REPORT_BEATS, lam=1)
        self.assertLessEqual(worst_error(got, model.process_block(block, flat, 0)), 2)
        for k in range(8):
            self.assertEqual(model.default_set()[k][0], DEFAULT_C1[k])

    def test_band_edge(self):
        reports = [(16384, 0)] * model.REPORT_BEATS
        words = model.coefficient_set(reports, lam=1, band_edge=10)
        self.assertEqual(words[11], ((0, 0),) * 4)
        self.assertEqual(words[245], ((0, 0),) * 4)
        self.assertNotEqual(words[10], ((0, 0),) * 4)
        self.assertNotEqual(words[246], ((0, 0),) * 4)

    def test_zero_lambda_zero_response(self):
        reports = [(0, 0)] * model.REPORT_BEATS
        words = model.coefficient_set(reports, lam=0)
        self.assertEqual(words[5], ((0, 0),) * 4)


if __name__ == "__main__":
    sys.exit(unittest.main())
