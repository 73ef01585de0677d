import random
import unittest

import numpy as np

from model import decimator
from model import top

SAMPLE_RATE = 75e6
CA_CHIP_RATE = 1.023e6
L5_CHIP_RATE = 10.23e6


def rate_word(chip_rate):
    return round(chip_rate / SAMPLE_RATE * 2**32)


def record_code_rate(chip_rate):
    return (rate_word(chip_rate) >> 14) & 0xFFFF


def gps_tables(delay_samples):
    tables = top.DelayTables()
    for s in range(top.SEGMENTS):
        tables.set_segment(top.GPS, s, 0, round(delay_samples * 256))
    return tables


def gps_record(code_phase, code_rate, carrier_rate=0):
    return top.pack_record(
        constellation=top.GPS,
        code_phase=code_phase & 0xFFFFFF,
        code_rate=code_rate,
        carrier_rate=carrier_rate & 0xFFFF,
    )


class CorrectionSign(unittest.TestCase):
    def test_delayed_ca_code_returns_to_adc_phase(self):
        # 2 samples at 75 Msps is 26.7 ns, or 0.0273 chip of C/A code.
        chip_rate = CA_CHIP_RATE
        delay_samples = 2
        rate = chip_rate / SAMPLE_RATE
        adc_phase = 0.5
        lanes_phase = adc_phase - delay_samples * rate
        self.assertAlmostEqual(delay_samples / SAMPLE_RATE * chip_rate, 0.0273, places=4)

        record = gps_record(int(lanes_phase * 2**16), record_code_rate(chip_rate))
        corrected = top.record_field(top.correct_record(gps_tables(delay_samples), record), 'code_phase')
        self.assertLessEqual(abs(corrected - adc_phase * 2**16), 2)

        # The opposite sign would double the error instead of removing it.
        wrong = int(lanes_phase * 2**16) - (corrected - int(lanes_phase * 2**16))
        self.assertGreater(abs(wrong - adc_phase * 2**16), 3000)

    def test_correction_value(self):
        # 512 x 3575 / 1024 = 1787.5, a tie that rounds to the even 1788.
        self.assertEqual(record_code_rate(CA_CHIP_RATE), 3575)
        self.assertEqual(top.phase_correction(512, 3575), 1788)

    def test_l1_against_l5(self):
        tables = gps_tables(2)
        l1 = top.phase_correction(top.group_delay(tables, top.GPS, 0, 0), record_code_rate(CA_CHIP_RATE))
        l5 = top.phase_correction(top.group_delay(tables, top.GPS, 0, 0), record_code_rate(L5_CHIP_RATE))
        self.assertLessEqual(abs(l5 - 10 * l1), 10)
        delay_seconds = 2 / SAMPLE_RATE
        self.assertLessEqual(abs(l5 - delay_seconds * L5_CHIP_RATE * 2**16), 2)
        self.assertLessEqual(abs(l1 - delay_seconds * CA_CHIP_RATE * 2**16), 2)


class DelayLookup(unittest.TestCase):
    def test_segment_and_slope(self):
        tables = top.DelayTables()
        for s in range(top.SEGMENTS):
            tables.set_segment(top.GALILEO, s, 1000 * s, -s)
        tables.set_segment(top.GALILEO, 4, 3000, 100)
        # 0x9ABC is segment 4 with x = 0x1ABC = 6844, and 3000 x 6844 / 8192 = 2506.35
        self.assertEqual(top.group_delay(tables, top.GALILEO, 0, 0x9ABC), 100 + 2506)
        self.assertEqual(top.group_delay(tables, top.GPS, 0, 0x9ABC), 0)

    def test_negative_slope_floors(self):
        tables = top.DelayTables()
        tables.set_segment(top.BEIDOU, 1, -3, 10)
        # -3 x 5 / 8192 floors to -1
        self.assertEqual(top.group_delay(tables, top.BEIDOU, 0, 0x2005), 9)

    def test_glonass_slots_at_both_ends(self):
        tables = top.DelayTables()
        for k in top.GLONASS_SLOTS:
            tables.set_slot(k, 20000, 30000)
        tables.set_slot(-7, 1000, 300)
        tables.set_slot(6, -2000, -100)
        # 1000 x -12345 / 65536 = -188.4 and -2000 x -12345 / 65536 = 376.7
        self.assertEqual(top.group_delay(tables, top.GLONASS, -7, -12345 & 0xFFFF), 300 - 189)
        self.assertEqual(top.group_delay(tables, top.GLONASS, 6, -12345 & 0xFFFF), -100 + 376)
        self.assertEqual(top.group_delay(tables, top.GLONASS, 7, 1234), 0)
        self.assertEqual(top.group_delay(tables, top.GLONASS, -8, 1234), 0)

    def test_glonass_register_addresses(self):
        tables = top.DelayTables()
        tables.write_register(0x0130, (5 << 16) | 7)
        tables.write_register(0x0130 + 2 * 13, (0xFFFF << 16) | 0xFFFE)
        self.assertEqual(tables.glonass[-7], (5, 7))
        self.assertEqual(tables.glonass[6], (-1, -2))
        self.assertEqual(tables.registers()[0x0130 + 26], 0xFFFFFFFE)


class EpochAtChunkEnd(unittest.TestCase):
    def test_epoch_on_last_sample(self):
        # The lanes passed the epoch on sample 63, so the prompt is one sample past it.
        rate = CA_CHIP_RATE / SAMPLE_RATE
        lanes_phase = int(rate * 2**16)
        record = gps_record(lanes_phase, record_code_rate(CA_CHIP_RATE))
        corrected = top.record_field(top.correct_record(gps_tables(2), record), 'code_phase')
        self.assertLessEqual(abs(corrected - 3 * rate * 2**16), 2)

    def test_negative_result_stays_signed(self):
        tables = top.DelayTables()
        tables.set_segment(top.GPS, 0, 0, -512)
        record = gps_record(200, record_code_rate(CA_CHIP_RATE))
        corrected = top.correct_record(tables, record)
        self.assertEqual(top.record_field(corrected, 'code_phase'), 200 - 1788)
        self.assertEqual((corrected >> 160) & 0xFFFFFF, (200 - 1788) & 0xFFFFFF)


class Saturation(unittest.TestCase):
    def test_delay_saturates(self):
        tables = top.DelayTables()
        tables.set_segment(top.GPS, 7, 32767, 32767)
        tables.set_segment(top.GPS, 3, -32768, -32768)
        self.assertEqual(top.group_delay(tables, top.GPS, 0, 0xFFFF), 32767)
        self.assertEqual(top.group_delay(tables, top.GPS, 0, 0x7FFF), -32768)

    def test_phase_saturates(self):
        tables = gps_tables(2)
        rate = record_code_rate(CA_CHIP_RATE)
        high = top.correct_record(tables, gps_record(0x7FFFF0, rate))
        self.assertEqual(top.record_field(high, 'code_phase'), 0x7FFFFF)
        tables = gps_tables(-2)
        low = top.correct_record(tables, gps_record(-0x7FFFF0, rate))
        self.assertEqual(top.record_field(low, 'code_phase'), -0x800000)

    def test_rounding_ties_to_even(self):
        self.assertEqual(top.phase_correction(1, 512), 0)
        self.assertEqual(top.phase_correction(3, 512), 2)
        self.assertEqual(top.phase_correction(-1, 512), 0)
        self.assertEqual(top.phase_correction(-3, 512), -2)
        self.assertEqual(top.phase_correction(1, 513), 1)
        self.assertEqual(top.phase_correction(-1, 513), -1)


class PassThrough(unittest.TestCase):
    def test_other_bits_unchanged(self):
        generator = random.Random(7)
        tables = top.DelayTables()
        for c in (top.GPS, top.GALILEO, top.BEIDOU):
            for s in range(top.SEGMENTS):
                tables.set_segment(c, s, generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
        for k in top.GLONASS_SLOTS:
            tables.set_slot(k, generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
        phase_mask = 0xFFFFFF << 160
        for _ in range(500):
            record = generator.getrandbits(256)
            corrected = top.correct_record(tables, record)
            self.assertEqual(corrected & ~phase_mask, record & ~phase_mask)
            self.assertLess(corrected, 1 << 256)

    def test_beats(self):
        record = random.Random(3).getrandbits(256)
        beats = top.record_beats(record)
        self.assertEqual(len(beats), 4)
        self.assertEqual(top.record_from_beats(beats), record)


class CodeMemoryWindows(unittest.TestCase):
    def test_window_across_words(self):
        memory = top.CodeMemory()
        generator = random.Random(11)
        for w in range(top.CODE_WORDS):
            memory.write(w, generator.getrandbits(128))
        for address in (0, 1, 113, 114, 127, 128, 129, 1000, (7 << 7) + 120, (2047 << 7), (2047 << 7) + 5,
                        (2047 << 7) + 113, (2047 << 7) + 114, (1 << 18) - 1):
            expected = sum(memory.chip((address + i) % (1 << 18)) << i for i in range(top.WINDOW_CHIPS))
            self.assertEqual(memory.window(address), expected)

    def test_stored_code_never_wraps(self):
        memory = top.CodeMemory()
        generator = random.Random(5)
        chips = [generator.getrandbits(1) for _ in range(4092)]
        base = 300
        end = memory.store_code(base, chips)
        self.assertEqual(end, base + 4092 + 128)
        for index in (0, 4000, 4091):
            window = top.code_window(memory, base, index)
            for i in range(15):
                self.assertEqual((window >> i) & 1, chips[(index + i) % len(chips)])


class ArbiterLatency(unittest.TestCase):
    def test_uncontended(self):
        self.assertEqual(top.code_round_trips([(10, 2)]), [4])

    def test_four_in_one_cycle(self):
        latency = top.code_round_trips([(5, 0), (5, 1), (5, 2), (5, 3)])
        self.assertEqual(latency, [4, 5, 6, 7])
        latency = top.code_round_trips([(5, 0), (5, 1), (5, 2), (5, 3)], last_grant=1)
        self.assertEqual(latency, [6, 7, 4, 5])

    def test_slot_offsets_do_not_meet(self):
        requests = [(16 * j + 4 * p, p) for j in range(8) for p in range(4)]
        self.assertEqual(set(top.code_round_trips(requests)), {4})

    def test_bound_under_random_traffic(self):
        generator = random.Random(1)
        requests = []
        free = [0, 0, 0, 0]
        for _ in range(2000):
            p = generator.randrange(4)
            cycle = free[p] + generator.randrange(3)
            requests.append((cycle, p))
            free[p] = cycle + 8
        latency = top.code_round_trips(requests)
        self.assertLessEqual(max(latency), 7)
        self.assertGreaterEqual(min(latency), 4)


class DecimatorDelay(unittest.TestCase):
    # A band-limited random code on a carrier goes through the bit-exact decimator. The
    # code delay that a replica finds in the output is taken as the lanes' phase, and
    # the correction must bring it back to the phase at the ADC.
    ADC_RATE = 900e6
    CHIPS = 300

    @staticmethod
    def fitted_tables():
        tables = top.DelayTables()
        for s in range(top.SEGMENTS):
            first = s * 8192 if s < 4 else s * 8192 - 65536
            low = decimator.group_delay_samples(first / 65536 * SAMPLE_RATE) * 256
            high = decimator.group_delay_samples((first + 8192) / 65536 * SAMPLE_RATE) * 256
            tables.set_segment(top.GPS, s, round(high - low), round(low))
        return tables

    def code_delay(self, carrier_hz):
        generator = np.random.default_rng(3)
        chips = generator.integers(0, 2, self.CHIPS) * 2 - 1
        n = np.arange(int(self.CHIPS / CA_CHIP_RATE * self.ADC_RATE))
        start = 0.3
        code = chips[np.floor(start + n * CA_CHIP_RATE / self.ADC_RATE).astype(int) % self.CHIPS].astype(float)
        spectrum = np.fft.fft(code)
        spectrum[np.abs(np.fft.fftfreq(len(code), 1 / self.ADC_RATE)) > 3e6] = 0
        signal = np.real(np.fft.ifft(spectrum)) * np.exp(2j * np.pi * carrier_hz * n / self.ADC_RATE)
        dither = generator.uniform(-1, 1, (2, len(n)))
        adc_i = np.clip(np.round((2 * signal.real + 7 + dither[0]) / 2), 0, 7).astype(int)
        adc_q = np.clip(np.round((2 * signal.imag + 7 + dither[1]) / 2), 0, 7).astype(int)
        out_i, out_q, _ = decimator.decimate(list(adc_i), list(adc_q), 0, 2)
        output = np.array(out_i) + 1j * np.array(out_q)

        # Output sample m is dated ADC sample 12m.
        m = np.arange(len(output))
        rate = CA_CHIP_RATE / SAMPLE_RATE
        wiped = output * np.exp(-2j * np.pi * carrier_hz * 12 * m / self.ADC_RATE)

        def power(delay):
            phase = start + 12 * m * CA_CHIP_RATE / self.ADC_RATE - delay * rate
            replica = chips[np.floor(phase).astype(int) % self.CHIPS]
            return abs(np.sum((wiped * replica)[200:-200]))

        low, high = -5.0, 10.0
        for _ in range(40):
            middle = (low + high) / 2
            if power(middle - 0.5 / rate) < power(middle + 0.5 / rate):
                low = middle
            else:
                high = middle
        adc_phase = start + 12 * (len(output) - 100) * CA_CHIP_RATE / self.ADC_RATE
        return (low + high) / 2, adc_phase

    def check_carrier(self, carrier_hz):
        delay, adc_phase = self.code_delay(carrier_hz)
        rate = CA_CHIP_RATE / SAMPLE_RATE
        epoch = np.floor(adc_phase) - 10
        truth = (adc_phase - epoch) * 2**16
        lanes = round((adc_phase - epoch - delay * rate) * 2**16)
        carrier_rate = (round(carrier_hz / SAMPLE_RATE * 2**32) >> 16) & 0xFFFF
        record = top.pack_record(
            constellation=top.GPS,
            code_phase=lanes & 0xFFFFFF,
            code_rate=record_code_rate(CA_CHIP_RATE),
            carrier_rate=carrier_rate,
        )
        corrected = top.record_field(top.correct_record(self.fitted_tables(), record), 'code_phase')
        before = lanes - truth
        after = corrected - truth
        self.assertLess(before, -300)
        self.assertLess(abs(after), 0.15 * abs(before))
        # What is left is the spread of the delay over the code's 3 MHz band,
        # 100.9 at -20 MHz with the IIR's bb = -3/4 and 89.9 with -7/8.
        self.assertLess(abs(after), 110)

    def test_negative_carrier(self):
        self.check_carrier(-20e6)

    def test_carrier_near_zero(self):
        self.check_carrier(3e6)


class DumpBufferLimits(unittest.TestCase):
    def test_drop_when_full(self):
        buffer = top.DumpBuffer()
        accepted = [buffer.push(n) for n in range(600)]
        self.assertEqual(sum(accepted), 512)
        self.assertEqual(buffer.dropped, 88)
        self.assertEqual(buffer.level(), 512)
        self.assertEqual(buffer.pop(), 0)


if __name__ == '__main__':
    unittest.main()
