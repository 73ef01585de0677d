import math
import unittest

import numpy as np

from model import decimator

ADC_RATE = decimator.ADC_RATE


def tone_codes(count, frequency, amplitude, noise, seed):
    rng = np.random.default_rng(seed)
    time = np.arange(count) / ADC_RATE
    level_i = amplitude * np.cos(2 * np.pi * frequency * time) + rng.normal(0.0, noise, count)
    level_q = amplitude * np.sin(2 * np.pi * frequency * time) + rng.normal(0.0, noise, count)
    codes_i = np.clip(np.floor((level_i + 8) / 2), 0, 7).astype(np.int64)
    codes_q = np.clip(np.floor((level_q + 8) / 2), 0, 7).astype(np.int64)
    return codes_i, codes_q


def freq_word(frequency):
    return int(round(frequency / ADC_RATE * 2 ** 32)) & 0xFFFFFFFF


def magnitude_db(polynomials, frequencies):
    return 20 * np.log10(np.abs(decimator.response(polynomials, frequencies)) + 1e-15)


class ArithmeticTest(unittest.TestCase):

    def test_round_half_to_even(self):
        cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (10, 2, 2),
                 (-6, 2, -2), (-10, 2, -2), (11, 2, 3), (-11, 2, -3), (9, 0, 9)]
        for value, shift, expected in cases:
            self.assertEqual(decimator.round_even(value, shift), expected, (value, shift))

    def test_saturate(self):
        self.assertEqual(decimator.saturate(31, 6), (31, 0))
        self.assertEqual(decimator.saturate(32, 6), (31, 1))
        self.assertEqual(decimator.saturate(-32, 6), (-32, 0))
        self.assertEqual(decimator.saturate(-33, 6), (-32, 1))


class MixerTest(unittest.TestCase):

    def test_table_entries(self):
        amplitude = decimator.TABLE_AMPLITUDE
        for k in range(32):
            angle = 2 * math.pi * (k + 0.5) / 32
            self.assertEqual(decimator.COS_TABLE[k], round(amplitude * math.cos(angle)))
            self.assertEqual(decimator.SIN_TABLE[k], round(amplitude * math.sin(angle)))

    def test_mixer_cannot_overflow(self):
        largest = max(abs(c) + abs(s) for c, s in zip(decimator.COS_TABLE, decimator.SIN_TABLE))
        self.assertEqual(largest, 18)
        self.assertLessEqual(7 * largest, (1 << (decimator.MIXER_BITS - 1)) - 1)
        self.assertLessEqual(4 * 7 * largest, (1 << (decimator.COMB_BITS - 1)) - 1)

    def test_phase_steps(self):
        phases = decimator.mixer_phases(4, 0x40000000)
        self.assertEqual(list(phases), [0, 0x40000000, 0x80000000, 0xC0000000])
        steps = [1, 2, 3, 4]
        self.assertEqual(list(decimator.mixer_phases(4, steps)), [0, 1, 3, 6])


class FilterTest(unittest.TestCase):

    def test_poles_inside_unit_circle(self):
        for name, radius in decimator.pole_radii().items():
            self.assertLess(radius, 1.0, name)
        self.assertAlmostEqual(decimator.pole_radii()["iir bottom"], math.sqrt(0.5))

    def test_iir_response(self):
        # Table 5.9 gives 25 dB and 0.007 dB, which bb = -3/4 meets (25.4 dB
        # from 112.5 MHz, 0.0049 dB up to 30 MHz).
        polynomials = decimator.iir_polynomials()
        rate = ADC_RATE / 2
        passband = magnitude_db(polynomials, np.linspace(0, 30e6 / rate, 2001))
        stopband = magnitude_db(polynomials, np.linspace(112.5e6 / rate, 0.5, 4001))
        self.assertAlmostEqual(passband[0], 0.0, places=9)
        self.assertLess(np.max(passband), 1e-9)
        self.assertLess(-np.min(passband), 0.007)
        self.assertGreater(-np.max(stopband), 25.0)

    def test_halfband_response(self):
        # Table 5.9 gives 26 dB and 0.007 dB at the reference's band edges
        # scaled to 150 Msps (35.25 and 39.75 MHz). The sections give 31.5 dB
        # and 0.0031 dB.
        polynomials = decimator.halfband_polynomials()
        rate = ADC_RATE / 6
        passband = magnitude_db(polynomials, np.linspace(0, 35.25e6 / rate, 2001))
        stopband = magnitude_db(polynomials, np.linspace(39.75e6 / rate, 0.5, 4001))
        self.assertAlmostEqual(passband[0], 0.0, places=9)
        self.assertLess(np.max(passband), 1e-9)
        self.assertLess(-np.min(passband), 0.007)
        self.assertGreater(-np.max(stopband), 26.0)

    def test_comb_nulls_alias_of_passband(self):
        frequencies = np.array([450e6 - 30e6, 450e6 + 30e6]) / ADC_RATE
        self.assertTrue(np.all(magnitude_db(decimator.comb_polynomials(), frequencies) - 20 * math.log10(4) < -39))


class WordTest(unittest.TestCase):

    def test_node_words_hold_their_bound(self):
        limit = decimator.STAGE_INPUT_LIMIT
        for name, (l1, allowance, (bits, fraction)) in decimator.node_bounds().items():
            largest = ((1 << (bits - 1)) - 1) / (1 << fraction)
            self.assertLessEqual(l1 * limit + allowance, largest, name)
            guard = max(0, math.ceil(math.log2(l1)))
            self.assertEqual(bits - fraction, decimator.STAGE_BITS + guard, name)


class ChainTest(unittest.TestCase):

    def test_fixed_point_follows_floating_point(self):
        codes_i, codes_q = tone_codes(12 * 3000, 3.1e6, 6.0, 0.5, seed=1)
        stages = decimator.decimate_stages(codes_i, codes_q, freq_word(2e6), 0)
        fixed = np.array(stages["halfband"][0]) + 1j * np.array(stages["halfband"][1])
        floating = decimator.float_chain(codes_i, codes_q, freq_word(2e6))
        error = fixed - floating
        self.assertLess(np.max(np.abs(error.real)), 1.5)
        self.assertLess(np.max(np.abs(error.imag)), 1.5)
        self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)), 0.6)
        self.assertGreater(np.sqrt(np.mean(np.abs(floating) ** 2)), 250)

    def test_output_sample_uses_adc_samples_up_to_12m_plus_11(self):
        rng = np.random.default_rng(3)
        codes_i = rng.integers(0, 8, 12 * 40)
        codes_q = rng.integers(0, 8, 12 * 40)
        reference = decimator.decimate(codes_i, codes_q, freq_word(7e6), 2)
        for m in (0, 5, 20):
            later = codes_i.copy()
            later[12 * m + 12:] = 7 - later[12 * m + 12:]
            changed = decimator.decimate(later, codes_q, freq_word(7e6), 2)
            self.assertEqual(reference[0][:m + 1], changed[0][:m + 1])
            self.assertEqual(reference[2][:m + 1], changed[2][:m + 1])
            for n, first in ((12 * m + 11, m), (12 * m + 12, m + 1)):
                impulse = np.zeros(12 * 40)
                impulse[n] = 1.0
                response = np.abs(decimator.float_chain_from_mixed(impulse))
                self.assertTrue(np.all(response[:first] == 0.0))
                self.assertGreater(response[first], 0.0)

    def test_gain_shift_halves(self):
        codes_i, codes_q = tone_codes(12 * 400, 1.3e6, 3.0, 1.0, seed=4)
        stages = decimator.decimate_stages(codes_i, codes_q, 0, 3)
        for value, output in zip(stages["halfband"][0], stages["output"][0]):
            expected = max(-32, min(31, decimator.round_even(value, 3)))
            self.assertEqual(output, expected)


class SaturationTest(unittest.TestCase):

    def overdriven(self):
        # Full-scale square bursts of random length push every stage past its word.
        rng = np.random.default_rng(5)
        blocks = [np.repeat(rng.integers(0, 2, 60) * 7, int(rng.integers(3, 40)))[:48] for _ in range(200)]
        codes = np.resize(np.concatenate(blocks), 12 * 800)
        return decimator.decimate_stages(codes, codes, 0, 0)

    def test_every_stage_flags_its_rail(self):
        stages = self.overdriven()
        for stage, limit in (("iir", 511), ("halfband", 511), ("output", 31)):
            events = np.concatenate(stages[stage + "_events"])
            values = np.concatenate([np.asarray(v) for v in stages[stage]])
            self.assertGreater(events.sum(), 0, stage)
            self.assertTrue(np.all((values[events == 1] == limit) | (values[events == 1] == -limit - 1)), stage)

    def test_events_per_sample_add_up(self):
        stages = self.overdriven()
        events = decimator.sample_events(stages)
        total = sum(int(np.sum(e)) for key in ("iir_events", "halfband_events", "output_events") for e in stages[key])
        self.assertEqual(int(events.sum()), total)
        self.assertLessEqual(int(events.max()), 8)

    def test_output_saturation_matches_scaled_value(self):
        stages = self.overdriven()
        for channel in (0, 1):
            for value, event in zip(stages["halfband"][channel], stages["output_events"][channel]):
                self.assertEqual(event, int(not -32 <= value <= 31))

    def test_epoch_count_saturates(self):
        events = [8] * 9000
        self.assertEqual(decimator.epoch_saturation(events, 8192), [65535])
        self.assertEqual(decimator.epoch_saturation([1, 0, 2, 3, 0, 1, 5], 3), [3, 4])


class GroupDelayTest(unittest.TestCase):

    def measured_delay(self, frequency, step=20e3):
        # Phase of a steady complex tone at each output sample, against the
        # sample's date of ADC sample 12m.
        phases = []
        count = 12 * 1200
        n = np.arange(count)
        for f in (frequency - step, frequency + step):
            output = decimator.float_chain_from_mixed(np.exp(2j * np.pi * f * n / ADC_RATE))
            m = np.arange(len(output))[600:]
            phases.append(np.angle(np.mean(output[600:] * np.exp(-2j * np.pi * f * 12 * m / ADC_RATE))))
        difference = (phases[1] - phases[0] + np.pi) % (2 * np.pi) - np.pi
        return -difference / (2 * np.pi * 2 * step) * ADC_RATE / decimator.DECIMATION

    def test_group_delay_matches_measured_phase(self):
        for frequency in (0.0, 5e6, 12e6, -20e6, 28e6):
            self.assertAlmostEqual(decimator.group_delay_samples(frequency), self.measured_delay(frequency), places=3)

    def test_group_delay_at_band_centre(self):
        self.assertAlmostEqual(float(decimator.chain_delay_adc_samples(0.0)), 17.837, places=3)
        self.assertAlmostEqual(float(decimator.group_delay_samples(0.0)), 0.5698, places=4)
        self.assertAlmostEqual(float(decimator.group_delay_samples(10e6)), float(decimator.group_delay_samples(-10e6)))


if __name__ == "__main__":
    unittest.main()
