import random
import unittest

import numpy as np

from model import codes

CA_FIRST_CHIPS = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)

L2CM_END = (
    0o552566002, 0o034445034, 0o723443711, 0o511222013, 0o463055213, 0o667044524,
    0o652322653, 0o505703344, 0o520302775, 0o244205506, 0o236174002, 0o654305531,
    0o435070571, 0o630431251, 0o234043417, 0o535540745, 0o043056734, 0o731304103,
    0o412120105, 0o365636111, 0o143324657, 0o110766462, 0o602405203, 0o177735650,
    0o630177560, 0o653467107, 0o406576630, 0o221777100, 0o773266673, 0o100010710,
    0o431037132, 0o624127475, 0o154624012, 0o275636742, 0o644341556, 0o514260662,
    0o133501670,
)

L2CL_END = (
    0o267724236, 0o167516066, 0o771756405, 0o047202624, 0o052770433, 0o761743665,
    0o133015726, 0o610611511, 0o352150323, 0o051266046, 0o305611373, 0o504676773,
    0o272572634, 0o731320771, 0o631326563, 0o231516360, 0o030367366, 0o713543613,
    0o232674654, 0o641733155, 0o730125345, 0o000316074, 0o171313614, 0o001523662,
    0o023457250, 0o330733254, 0o625055726, 0o476524061, 0o602066031, 0o012412526,
    0o705144501, 0o615373171, 0o041637664, 0o100107264, 0o634251723, 0o257012032,
    0o703702423,
)

L5_XB_ADVANCE = (
    266, 365, 804, 1138, 1509, 1559, 1756, 2084, 2170, 2303, 2527, 2687, 2930, 3471, 3940, 4132,
    4332, 4924, 5343, 5443, 5641, 5816, 5898, 5918, 5955, 6243, 6345, 6477, 6518, 6875, 7168, 7187,
)

E5A_PRN1_FIRST_CHIPS = 0x3CEA9DA7B07B13A6

LFSR_TYPES = (codes.CA, codes.L2CM, codes.L2CL, codes.L5, codes.E5A, codes.B2A, codes.GLONASS)


def as_number(chip_list):
    value = 0
    for bit in chip_list:
        value = (value << 1) | bit
    return value


def any_start(code_type):
    if code_type == codes.B2A:
        return (0b1000000100101 << codes.B_SHIFT) | codes.B2A_G1.mask
    if code_type == codes.MEMORY:
        return 0x5A5A5A5
    return codes.start_state(code_type, 1)


def sequence(code_type, start, length, count):
    state = start
    index = 0
    result = []
    for _ in range(count):
        result.append(codes.chip(code_type, state))
        state, index = codes.step(code_type, state, index, start, length)
    return result, state, index


# The register step is linear over GF(2), so n steps are the n-th power of its
# matrix. A matrix is kept as the image of each state bit.
def step_matrix(register):
    return [register.step(1 << bit) for bit in range(register.stages)]


def apply(matrix, value):
    result = 0
    for bit, column in enumerate(matrix):
        if (value >> bit) & 1:
            result ^= column
    return result


def power(matrix, count):
    result = [1 << bit for bit in range(len(matrix))]
    while count:
        if count & 1:
            result = [apply(matrix, column) for column in result]
        matrix = [apply(matrix, column) for column in matrix]
        count >>= 1
    return result


class PublishedValues(unittest.TestCase):

    def test_ca_first_chips(self):
        for prn in codes.supported(codes.CA):
            with self.subTest(prn=prn):
                first = codes.chips(codes.CA, prn, 0, 10)
                self.assertEqual(as_number(first), CA_FIRST_CHIPS[prn - 1])

    def test_l2c_end_states(self):
        matrix = step_matrix(codes.L2C_REGISTER)
        cm_jump = power(matrix, codes.LENGTH[codes.L2CM] - 1)
        cl_jump = power(matrix, codes.LENGTH[codes.L2CL] - 1)
        for prn in codes.supported(codes.L2CM):
            with self.subTest(prn=prn):
                self.assertEqual(apply(cm_jump, codes.start_state(codes.L2CM, prn)), L2CM_END[prn - 1])
                self.assertEqual(apply(cl_jump, codes.start_state(codes.L2CL, prn)), L2CL_END[prn - 1])

    def test_l2c_jump_matches_stepping(self):
        start = codes.start_state(codes.L2CM, 1)
        length = codes.LENGTH[codes.L2CM]
        state = codes.seek(codes.L2CM, start, length, length - 1)
        self.assertEqual(state, L2CM_END[0])

    def test_l5_xb_advance(self):
        for prn in codes.supported(codes.L5):
            with self.subTest(prn=prn):
                expected = codes.L5_XB.advance(codes.L5_XB.mask, L5_XB_ADVANCE[prn - 1])
                self.assertEqual(codes.start_state(codes.L5, prn) >> codes.B_SHIFT, expected)

    def test_e5a_first_chips(self):
        first = codes.chips(codes.E5A, 1, 0, 64)
        self.assertEqual(as_number(first), E5A_PRN1_FIRST_CHIPS)


class Periods(unittest.TestCase):

    def test_full_length_wrap(self):
        for code_type in LFSR_TYPES + (codes.MEMORY,):
            length = codes.LENGTH.get(code_type, 300)
            start = any_start(code_type)
            with self.subTest(code_type=code_type):
                chip_list, state, index = sequence(code_type, start, length, length + 64)
                self.assertEqual(chip_list[length:], chip_list[:64])
                self.assertEqual(index, 64)
                self.assertEqual(state, codes.seek(code_type, start, length, 64))

    def test_truncated_codes_reload(self):
        for code_type in (codes.L2CM, codes.L5, codes.E5A, codes.B2A):
            length = codes.LENGTH[code_type]
            start = any_start(code_type)
            with self.subTest(code_type=code_type):
                last = codes.seek(code_type, start, length, length - 1)
                self.assertNotEqual(codes.advance(code_type, last), start)
                self.assertEqual(codes.step(code_type, last, length - 1, start, length), (start, 0))

    def test_short_cycle_at_8190(self):
        for code_type in (codes.L5, codes.B2A):
            length = codes.LENGTH[code_type]
            start = any_start(code_type)
            first, second = codes.PAIRS[code_type]
            with self.subTest(code_type=code_type):
                state = codes.seek(code_type, start, length, codes.SHORT_CYCLE)
                a, b = codes.split(state)
                self.assertEqual(a, first.mask)
                self.assertEqual(b, second.advance(start >> codes.B_SHIFT, codes.SHORT_CYCLE))

    def test_short_cycle_not_reached_below_length(self):
        start = any_start(codes.L5)
        chip_list, state, _ = sequence(codes.L5, start, codes.SHORT_CYCLE, 2 * codes.SHORT_CYCLE)
        self.assertEqual(chip_list[codes.SHORT_CYCLE:], chip_list[:codes.SHORT_CYCLE])
        self.assertEqual(state, start)

    def test_register_periods(self):
        cases = ((codes.CA_G1, 1023), (codes.CA_G2, 1023), (codes.GLONASS_REGISTER, 511))
        for register, period in cases:
            with self.subTest(stages=register.stages):
                value = register.mask
                seen = set()
                for _ in range(period):
                    seen.add(value)
                    value = register.step(value)
                self.assertEqual(value, register.mask)
                self.assertEqual(len(seen), period)

    def test_glonass_output_stage(self):
        first = codes.chips(codes.GLONASS, 1, 0, 9)
        self.assertEqual(first, [1, 1, 1, 1, 1, 1, 1, 0, 0])

    def test_glonass_balance(self):
        chip_list = codes.chips(codes.GLONASS, 1, 0, 511)
        self.assertEqual(sum(chip_list), 256)


class Correlation(unittest.TestCase):

    def replica(self, prn):
        return 1 - 2 * np.array(codes.chips(codes.CA, prn, 0, 1023))

    def test_ca_autocorrelation(self):
        for prn in (1, 7, 19, 32):
            code = self.replica(prn)
            values = [int(np.dot(code, np.roll(code, shift))) for shift in range(1023)]
            with self.subTest(prn=prn):
                self.assertEqual(values[0], 1023)
                self.assertTrue(set(values[1:]) <= {-65, -1, 63})

    def test_ca_cross_correlation(self):
        first = self.replica(1)
        second = self.replica(2)
        values = {int(np.dot(first, np.roll(second, shift))) for shift in range(1023)}
        self.assertTrue(values <= {-65, -1, 63})


class Window(unittest.TestCase):

    def test_window_matches_chips(self):
        generator = random.Random(7)
        for _ in range(150):
            code_type = generator.choice((codes.CA, codes.L2CM, codes.L5, codes.E5A, codes.GLONASS))
            prn = generator.choice(list(codes.supported(code_type)))
            length = codes.LENGTH[code_type]
            index = generator.choice((0, length - 1, length - 8, generator.randrange(length)))
            advance = generator.randrange(codes.WINDOW_CHIPS)
            start = codes.start_state(code_type, prn)
            state = codes.seek(code_type, start, length, index)
            with self.subTest(code_type=code_type, prn=prn, index=index, advance=advance):
                window, next_state = codes.window(code_type, state, start, index, length, advance)
                expected = codes.chips(code_type, prn, index, codes.WINDOW_CHIPS)
                self.assertEqual([(window >> i) & 1 for i in range(codes.WINDOW_CHIPS)], expected)
                self.assertEqual(next_state, codes.seek(code_type, start, length, (index + advance) % length))

    def test_window_across_short_cycle(self):
        start = any_start(codes.B2A)
        length = codes.LENGTH[codes.B2A]
        reference, _, _ = sequence(codes.B2A, start, length, 8210)
        for index in range(8175, 8191):
            state = codes.seek(codes.B2A, start, length, index)
            window, _ = codes.window(codes.B2A, state, start, index, length, 0)
            with self.subTest(index=index):
                self.assertEqual([(window >> i) & 1 for i in range(15)], reference[index:index + 15])

    def test_window_with_short_lengths(self):
        generator = random.Random(11)
        for length in (2, 3, 5, 14, 15, 16, 29):
            code_type = generator.choice(LFSR_TYPES)
            start = any_start(code_type)
            reference, _, _ = sequence(code_type, start, length, length)
            for index in range(length):
                advance = generator.randrange(codes.WINDOW_CHIPS)
                state = codes.seek(code_type, start, length, index)
                with self.subTest(length=length, index=index):
                    window, next_state = codes.window(code_type, state, start, index, length, advance)
                    expected = [reference[(index + i) % length] for i in range(15)]
                    self.assertEqual([(window >> i) & 1 for i in range(15)], expected)
                    self.assertEqual(next_state, codes.seek(code_type, start, length, (index + advance) % length))


if __name__ == "__main__":
    unittest.main()
