import numpy as np

COS = (7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7)
SIN = (1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1)

SAMPLES = 64
WINDOW_BITS = 16
MASK32 = (1 << 32) - 1

BOC_TYPE = 7
CM_TYPE = 1
CL_TYPE = 2


# CARRIER

def carrier(phase):
    index = (phase >> 28) & 0xF
    return COS[index], SIN[index]


def wipe(sample_i, sample_q, phase):
    cos, sin = carrier(phase)
    return sample_i * cos + sample_q * sin, sample_q * cos - sample_i * sin


# CODE TAPS

def factor(code_type, half):
    if code_type == BOC_TYPE:
        return -1 if half else 1
    if code_type == CM_TYPE:
        return 0 if half else 1
    if code_type == CL_TYPE:
        return 1 if half else 0
    return 1


def spacing(narrow):
    return 2 if narrow else 4


def tap_positions(chip_index, code_fraction, code_rate, sample, narrow):
    """Early, prompt and late positions of one sample in 2^-32 chip."""
    prompt = (chip_index << 32) + code_fraction + sample * code_rate
    offset = spacing(narrow) * code_rate
    return prompt + offset, prompt, prompt - offset


def window_bit(position, chip_index):
    bit = (position >> 32) - chip_index + 1
    if not 0 <= bit < WINDOW_BITS:
        raise ValueError("tap outside the code window")
    return bit


def replica(position, chip_index, window, code_type):
    chip = (window >> window_bit(position, chip_index)) & 1
    half = (position >> 31) & 1
    return (-1 if chip else 1) * factor(code_type, half)


# JOB

def job_sums(samples_i, samples_q, carrier_phase, carrier_rate, code_fraction,
             code_rate, chip_index, window, code_type, narrow):
    """Six job sums (EI, EQ, PI, PQ, LI, LQ) over the 64 samples of one chunk."""
    sums = [0] * 6
    for s in range(SAMPLES):
        phase = (carrier_phase + s * carrier_rate) & MASK32
        wiped_i, wiped_q = wipe(samples_i[s], samples_q[s], phase)
        taps = tap_positions(chip_index, code_fraction, code_rate, s, narrow)
        for t, position in enumerate(taps):
            value = replica(position, chip_index, window, code_type)
            sums[2 * t] += value * wiped_i
            sums[2 * t + 1] += value * wiped_q
    return tuple(sums)


def job_sums_many(samples_i, samples_q, carrier_phase, carrier_rate, code_fraction,
                  code_rate, window, code_type, narrow):
    """job_sums over arrays of J jobs, samples (J, 64), result (J, 6).

    The chip index cancels out of the window bit, so it is not needed here.
    """
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    jobs = samples_i.shape[0]

    def column(value):
        return np.broadcast_to(np.asarray(value, dtype=np.int64), (jobs,))[:, None]

    s = np.arange(SAMPLES, dtype=np.int64)[None, :]

    phase = (column(carrier_phase) + s * (column(carrier_rate) & MASK32)) & MASK32
    index = phase >> 28
    cos = np.asarray(COS, dtype=np.int64)[index]
    sin = np.asarray(SIN, dtype=np.int64)[index]
    wiped_i = samples_i * cos + samples_q * sin
    wiped_q = samples_q * cos - samples_i * sin

    rate = column(code_rate)
    prompt = column(code_fraction) + s * rate + (1 << 32)
    offset = spacing(narrow) * rate
    windows = column(window)
    result = np.zeros((jobs, 6), dtype=np.int64)
    for t, position in enumerate((prompt + offset, prompt, prompt - offset)):
        bit = position >> 32
        if bit.min() < 0 or bit.max() >= WINDOW_BITS:
            raise ValueError("tap outside the code window")
        chip = (windows >> bit) & 1
        half = (position >> 31) & 1
        factors = np.where(half == 1, factor(code_type, 1), factor(code_type, 0))
        value = (1 - 2 * chip) * factors
        result[:, 2 * t] = (value * wiped_i).sum(axis=1)
        result[:, 2 * t + 1] = (value * wiped_q).sum(axis=1)
    return result
