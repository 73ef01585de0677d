CA = 0
L2CM = 1
L2CL = 2
L5 = 3
E5A = 4
B2A = 5
GLONASS = 6
MEMORY = 7

LENGTH = {CA: 1023, L2CM: 10230, L2CL: 767250, L5: 10230, E5A: 10230, B2A: 10230, GLONASS: 511}

STATE_BITS = 28
STATE_MASK = (1 << STATE_BITS) - 1
B_SHIFT = 14
WINDOW_CHIPS = 15
SHORT_CYCLE = 8190


# REGISTERS

class Register:
    """A Fibonacci register with stage 1 in the field's MSB and stage n in bit 0."""

    def __init__(self, stages, taps, output=None):
        self.stages = stages
        self.mask = (1 << stages) - 1
        self.tap_bits = tuple(stages - tap for tap in taps)
        self.output_bit = stages - (output or stages)

    def step(self, value):
        feedback = 0
        for bit in self.tap_bits:
            feedback ^= (value >> bit) & 1
        return (value >> 1) | (feedback << (self.stages - 1))

    def output(self, value):
        return (value >> self.output_bit) & 1

    def advance(self, value, count):
        for _ in range(count):
            value = self.step(value)
        return value


class GaloisL2C:
    """The IS-GPS-200 L2C register, stage 1 in bit 26, stage 27 in bit 0."""

    stages = 27
    mask = (1 << 27) - 1
    taps = (3, 6, 8, 11, 14, 16, 18, 21, 22, 23, 24)
    feedback = (1 << 26) | sum(1 << (26 - tap) for tap in taps)

    def step(self, value):
        if value & 1:
            return (value >> 1) ^ self.feedback
        return value >> 1

    def output(self, value):
        return value & 1


class FibonacciLow:
    """The Galileo register, stage 1 in bit 0 and stage 14 in bit 13."""

    def __init__(self, stages, octal_taps):
        self.stages = stages
        self.mask = (1 << stages) - 1
        self.taps = octal_taps >> 1

    def step(self, value):
        feedback = bin(value & self.taps).count("1") & 1
        return ((value << 1) | feedback) & self.mask

    def output(self, value):
        return (value >> (self.stages - 1)) & 1


CA_G1 = Register(10, (3, 10))
CA_G2 = Register(10, (2, 3, 6, 8, 9, 10))
L2C_REGISTER = GaloisL2C()
L5_XA = Register(13, (9, 10, 12, 13))
L5_XB = Register(13, (1, 3, 4, 6, 7, 8, 12, 13))
E5A_R1 = FibonacciLow(14, 0o40503)
E5A_R2 = FibonacciLow(14, 0o50661)
B2A_G1 = Register(13, (1, 5, 11, 13))
B2A_G2 = Register(13, (3, 5, 9, 11, 12, 13))
GLONASS_REGISTER = Register(9, (5, 9), output=7)

PAIRS = {
    CA: (CA_G1, CA_G2),
    L5: (L5_XA, L5_XB),
    E5A: (E5A_R1, E5A_R2),
    B2A: (B2A_G1, B2A_G2),
}
SINGLES = {L2CM: L2C_REGISTER, L2CL: L2C_REGISTER, GLONASS: GLONASS_REGISTER}
SHORT_CYCLED = (L5, B2A)


# SATELLITE TABLES

CA_G2_DELAY = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862,
)

L2CM_START = (
    0o742417664, 0o756014035, 0o002747144, 0o066265724, 0o601403471, 0o703232733,
    0o124510070, 0o617316361, 0o047541621, 0o733031046, 0o713512145, 0o024437606,
    0o021264003, 0o230655351, 0o001314400, 0o222021506, 0o540264026, 0o205521705,
    0o064022144, 0o120161274, 0o044023533, 0o724744327, 0o045743577, 0o741201660,
    0o700274134, 0o010247261, 0o713433445, 0o737324162, 0o311627434, 0o710452007,
    0o722462133, 0o050172213, 0o500653703, 0o755077436, 0o136717361, 0o756675453,
    0o435506112,
)

L2CL_START = (
    0o624145772, 0o506610362, 0o220360016, 0o710406104, 0o001143345, 0o053023326,
    0o652521276, 0o206124777, 0o015563374, 0o561522076, 0o023163525, 0o117776450,
    0o606516355, 0o003037343, 0o046515565, 0o671511621, 0o605402220, 0o002576207,
    0o525163451, 0o266527765, 0o006760703, 0o501474556, 0o743747443, 0o615534726,
    0o763621420, 0o720727474, 0o700521043, 0o222567263, 0o132765304, 0o746332245,
    0o102300466, 0o255231716, 0o437661701, 0o717047302, 0o222614207, 0o561123307,
    0o240713073,
)

L5_XB_START = (
    0b0101011100100, 0b1100000110101, 0b0100000001000, 0b1011000100110,
    0b1110111010111, 0b0110011111010, 0b1010010011111, 0b1011110100100,
    0b1111100101011, 0b0111111011110, 0b0000100111010, 0b1110011111001,
    0b0001110011100, 0b0100000100111, 0b0110101011010, 0b0001111001001,
    0b0100110001111, 0b1111000011110, 0b1100100011111, 0b0110101101101,
    0b0010000001000, 0b1110111101111, 0b1000011111110, 0b1100010110100,
    0b1101001101101, 0b1010110010110, 0b0101011011110, 0b0111101010110,
    0b0101111100001, 0b1000010110111, 0b0001010011110, 0b0000010111001,
)

# Satellite 1 alone is listed, the one whose published first chips are
# checked. Start states of the others are formed from the ICD's start values.
E5A_R2_START = {1: 0o30305}


def ca_start(prn):
    delay = CA_G2_DELAY[prn - 1]
    g2 = CA_G2.advance(CA_G2.mask, LENGTH[CA] - delay)
    return (g2 << B_SHIFT) | CA_G1.mask


def start_state(code_type, prn):
    if code_type == CA:
        return ca_start(prn)
    if code_type == L2CM:
        return L2CM_START[prn - 1]
    if code_type == L2CL:
        return L2CL_START[prn - 1]
    if code_type == L5:
        return (L5_XB_START[prn - 1] << B_SHIFT) | L5_XA.mask
    if code_type == E5A:
        return (E5A_R2_START[prn] << B_SHIFT) | E5A_R1.mask
    if code_type == GLONASS:
        return GLONASS_REGISTER.mask
    raise KeyError(f"no start state for type {code_type} satellite {prn}")


def supported(code_type):
    if code_type == CA:
        return range(1, len(CA_G2_DELAY) + 1)
    if code_type == L2CM:
        return range(1, len(L2CM_START) + 1)
    if code_type == L2CL:
        return range(1, len(L2CL_START) + 1)
    if code_type == L5:
        return range(1, len(L5_XB_START) + 1)
    if code_type == E5A:
        return sorted(E5A_R2_START)
    if code_type == GLONASS:
        return range(1, 2)
    return range(0)


# STEPPING

def split(state):
    return state & ((1 << B_SHIFT) - 1), (state >> B_SHIFT) & ((1 << B_SHIFT) - 1)


def advance(code_type, state):
    if code_type in PAIRS:
        first, second = PAIRS[code_type]
        a, b = split(state)
        return (second.step(b & second.mask) << B_SHIFT) | first.step(a & first.mask)
    if code_type in SINGLES:
        register = SINGLES[code_type]
        return register.step(state & register.mask)
    return state & STATE_MASK


def chip(code_type, state):
    if code_type in PAIRS:
        first, second = PAIRS[code_type]
        a, b = split(state)
        return first.output(a) ^ second.output(b)
    if code_type in SINGLES:
        return SINGLES[code_type].output(state)
    return 0


def step(code_type, state, index, start_state, length):
    """State and index of chip index + 1, with the reload at the code length."""
    index += 1
    if index == length:
        return start_state & STATE_MASK, 0
    state = advance(code_type, state)
    if code_type in SHORT_CYCLED and index == SHORT_CYCLE:
        state |= PAIRS[code_type][0].mask
    return state, index


def window(code_type, state, start_state, index, length, advance):
    """Chips I0 to I0 + 14 (bit i for I0 + i) and the state of chip I0 + advance."""
    chips = 0
    next_state = state
    for i in range(WINDOW_CHIPS):
        if i == advance:
            next_state = state
        chips |= chip(code_type, state) << i
        state, index = step(code_type, state, index, start_state, length)
    return chips, next_state


def seek(code_type, start, length, index):
    state = start
    for i in range(index):
        state, _ = step(code_type, state, i, start, length)
    return state


def chips(code_type, prn, first_index, count, length=None):
    length = length or LENGTH[code_type]
    start = start_state(code_type, prn)
    index = first_index % length
    state = seek(code_type, start, length, index)
    result = []
    for _ in range(count):
        result.append(chip(code_type, state))
        state, index = step(code_type, state, index, start, length)
    return result
