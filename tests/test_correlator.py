import math
import random
import unittest

import numpy as np

from model import correlator

CHIP = 1 << 32
SAMPLE_RATE = 75.0e6


def code_rate(chip_rate):
    return round(chip_rate / SAMPLE_RATE * CHIP)


def random_code(length, seed):
    return np.random.default_rng(seed).integers(0, 2, length)


def sample_positions(start, rate, count):
    return start + rate * np.arange(count, dtype=np.int64)


def quantize(values):
    return np.clip(np.rint(values), -32, 31).astype(np.int64)


def modulate(chip_values, carrier_phase, carrier_rate, amplitude):
    count = len(chip_values)
    phase = (carrier_phase + carrier_rate * np.arange(count, dtype=np.int64)) & correlator.MASK32
    angle = 2 * np.pi * phase / CHIP
    return (quantize(amplitude * chip_values * np.cos(angle)),
            quantize(amplitude * chip_values * np.sin(angle)))


def bpsk(code, positions):
    return 1 - 2 * code[(positions >> 32) % len(code)]


def boc(code, positions):
    half = (positions >> 31) & 1
    return bpsk(code, positions) * (1 - 2 * half)


def time_multiplexed(first_code, second_code, positions):
    half = (positions >> 31) & 1
    return np.where(half == 0, bpsk(first_code, positions), bpsk(second_code, positions))


def track(signal_i, signal_q, code, start, rate, carrier_phase, carrier_rate,
          code_type, narrow=False):
    """Run consecutive jobs over the signal and return the six sums added over all jobs."""
    jobs = len(signal_i) // correlator.SAMPLES
    job_start = start + correlator.SAMPLES * rate * np.arange(jobs, dtype=np.int64)
    chip_index = job_start >> 32
    fraction = job_start & correlator.MASK32
    window = np.zeros(jobs, dtype=np.int64)
    for bit in range(correlator.WINDOW_BITS):
        chips = code[(chip_index - 1 + bit) % len(code)]
        window |= chips.astype(np.int64) << bit
    phase = (carrier_phase + correlator.SAMPLES * carrier_rate * np.arange(jobs, dtype=np.int64)) \
        & correlator.MASK32
    shape = (jobs, correlator.SAMPLES)
    sums = correlator.job_sums_many(
        signal_i[:jobs * correlator.SAMPLES].reshape(shape),
        signal_q[:jobs * correlator.SAMPLES].reshape(shape),
        phase, carrier_rate, fraction, rate, window, code_type, narrow)
    return sums.sum(axis=0)


class CarrierTable(unittest.TestCase):

    def test_entries(self):
        for i in range(16):
            angle = 2 * math.pi * (i + 0.5) / 16
            self.assertEqual(correlator.COS[i], round(7 * math.cos(angle)))
            self.assertEqual(correlator.SIN[i], round(7 * math.sin(angle)))

    def test_index_is_top_four_bits(self):
        self.assertEqual(correlator.carrier(0x0FFFFFFF), (7, 1))
        self.assertEqual(correlator.carrier(0x10000000), (6, 4))
        self.assertEqual(correlator.carrier(0xF0000000), (7, -1))

    def test_wipe_removes_rotation(self):
        for index in range(16):
            angle = 2 * math.pi * (index + 0.5) / 16
            sample_i = round(20 * math.cos(angle))
            sample_q = round(20 * math.sin(angle))
            wiped_i, wiped_q = correlator.wipe(sample_i, sample_q, index << 28)
            self.assertGreater(wiped_i, 130)
            self.assertLess(abs(wiped_q), 20)


class Taps(unittest.TestCase):

    def test_factors(self):
        expected = {7: (1, -1), 1: (1, 0), 2: (0, 1)}
        for code_type in range(8):
            factors = (correlator.factor(code_type, 0), correlator.factor(code_type, 1))
            self.assertEqual(factors, expected.get(code_type, (1, 1)))

    def test_narrow_moves_taps_to_two_samples(self):
        rate = 0x12345678
        for narrow, distance in ((False, 4), (True, 2)):
            early, prompt, late = correlator.tap_positions(100, 0x40000000, rate, 10, narrow)
            self.assertEqual(early - prompt, distance * rate)
            self.assertEqual(prompt - late, distance * rate)
            self.assertEqual(early, correlator.tap_positions(100, 0x40000000, rate, 10 + distance,
                                                             narrow)[1])

    def test_narrow_early_and_late_are_shifted_prompts(self):
        rng = random.Random(5)
        for _ in range(50):
            samples_i = [rng.randint(-32, 31) for _ in range(64)]
            samples_q = [rng.randint(-32, 31) for _ in range(64)]
            rate = rng.randrange(0x01000000, 0x33333333)
            fraction = rng.randrange(2 * rate, CHIP - 2 * rate)
            window = rng.randrange(1 << 16)
            code_type = rng.randrange(8)
            arguments = (0x1234, 0x00ABCDEF)
            narrow = correlator.job_sums(samples_i, samples_q, *arguments, fraction, rate, 9,
                                         window, code_type, True)
            shifted_early = correlator.job_sums(samples_i, samples_q, *arguments,
                                                fraction + 2 * rate, rate, 9, window, code_type,
                                                False)
            shifted_late = correlator.job_sums(samples_i, samples_q, *arguments,
                                               fraction - 2 * rate, rate, 9, window, code_type,
                                               False)
            self.assertEqual(narrow[0:2], shifted_early[2:4])
            self.assertEqual(narrow[4:6], shifted_late[2:4])

    def test_late_tap_of_first_sample_uses_previous_chip(self):
        rate = 0x33333332
        early, prompt, late = correlator.tap_positions(0, 0, rate, 0, False)
        self.assertEqual(correlator.window_bit(late, 0), 0)
        self.assertEqual(correlator.window_bit(prompt, 0), 1)

    def test_extreme_taps_stay_in_window(self):
        rate = 0x33333333
        early = correlator.tap_positions(1023, CHIP - 1, rate, 63, False)[0]
        late = correlator.tap_positions(1023, 0, rate, 0, False)[2]
        self.assertEqual(correlator.window_bit(early, 1023), 15)
        self.assertEqual(correlator.window_bit(late, 1023), 0)


class JobSums(unittest.TestCase):

    def test_vector_form_matches(self):
        rng = np.random.default_rng(11)
        jobs = 40
        samples_i = rng.integers(-32, 32, (jobs, 64))
        samples_q = rng.integers(-32, 32, (jobs, 64))
        phase = rng.integers(0, CHIP, jobs)
        carrier_rate = rng.integers(-(1 << 31), 1 << 31, jobs)
        fraction = rng.integers(0, CHIP, jobs)
        rate = rng.integers(0, 0x33333334, jobs)
        window = rng.integers(0, 1 << 16, jobs)
        for code_type in range(8):
            for narrow in (False, True):
                many = correlator.job_sums_many(samples_i, samples_q, phase, carrier_rate,
                                                fraction, rate, window, code_type, narrow)
                for j in range(jobs):
                    single = correlator.job_sums(
                        list(samples_i[j]), list(samples_q[j]), int(phase[j]),
                        int(carrier_rate[j]), int(fraction[j]), int(rate[j]), 777,
                        int(window[j]), code_type, narrow)
                    self.assertEqual(tuple(int(v) for v in many[j]), single)

    def test_sums_fit_sixteen_bits(self):
        largest = max(abs(c) + abs(s) for c, s in zip(correlator.COS, correlator.SIN))
        self.assertLess(64 * 32 * largest, 1 << 15)


class Correlation(unittest.TestCase):

    def test_coarse_acquisition_peak(self):
        code = random_code(1023, 1)
        rate = code_rate(1.023e6)
        carrier_rate = round(1234.0 / SAMPLE_RATE * CHIP)
        start = (200 << 32) + 0x2468ACE0
        positions = sample_positions(start, rate, 300 * 64)
        signal_i, signal_q = modulate(bpsk(code, positions), 0x18000000, carrier_rate, 20)
        offsets = [k * CHIP // 8 for k in range(-16, 17)]
        power = []
        for offset in offsets:
            sums = track(signal_i, signal_q, code, start + offset, rate, 0x18000000,
                         carrier_rate, 0)
            power.append(int(sums[2]) ** 2 + int(sums[3]) ** 2)
            if offset == 0:
                aligned = sums
        self.assertEqual(offsets[int(np.argmax(power))], 0)
        far = max(p for o, p in zip(offsets, power) if abs(o) >= 3 * CHIP // 2)
        self.assertGreater(power[offsets.index(0)], 25 * far)
        self.assertLess(abs(int(aligned[0]) - int(aligned[4])), 0.05 * int(aligned[2]))

    def test_boc_prompt_peak_and_balanced_taps(self):
        code = random_code(4092, 2)
        rate = code_rate(1.023e6)
        start = (37 << 32) + 0x11111111
        positions = sample_positions(start, rate, 160 * 64)
        signal_i, signal_q = modulate(boc(code, positions), 0, 0, 20)
        sums = track(signal_i, signal_q, code, start, rate, 0, 0, 7)
        without_factor = track(signal_i, signal_q, code, start, rate, 0, 0, 0)
        self.assertGreater(sums[2], 0.6 * 7 * 20 * len(positions))
        self.assertLess(abs(int(without_factor[2])), 0.05 * int(sums[2]))
        self.assertLess(abs(int(sums[0]) - int(sums[4])), 0.03 * int(sums[2]))
        early_offset = track(signal_i, signal_q, code, start + CHIP // 8, rate, 0, 0, 7)
        self.assertLess(early_offset[2], 0.9 * sums[2])

    def balanced_offsets(self, code_type):
        cm = random_code(10230, 3)
        cl = random_code(10230, 4)
        rate = code_rate(511.5e3)
        start = (500 << 32) + 0x0F0F0F0F
        positions = sample_positions(start, rate, 150 * 64)
        signal_i, signal_q = modulate(time_multiplexed(cm, cl, positions), 0, 0, 20)
        peak = int(track(signal_i, signal_q, cm, start, rate, 0, 0, 1)[2])
        balanced = []
        for shift in range(-60, 61):
            sums = track(signal_i, signal_q, cm, start + shift * rate, rate, 0, 0, code_type)
            if abs(int(sums[0]) - int(sums[4])) < 0.03 * peak:
                balanced.append(shift)
        return balanced

    def test_l2c_cm_factor_removes_flat_top(self):
        with_factor = self.balanced_offsets(1)
        without_factor = self.balanced_offsets(0)
        self.assertIn(0, with_factor)
        self.assertLessEqual(max(abs(shift) for shift in with_factor), 2)
        self.assertGreater(len(without_factor), 50)
        self.assertGreater(max(without_factor), 50)


if __name__ == "__main__":
    unittest.main()
