import numpy as np

ADC_RATE = 900.0e6
DECIMATION = 12

# MIXER

PHASE_BITS = 32
TABLE_INDEX_BITS = 5
TABLE_AMPLITUDE = 13
COS_TABLE = (13, 12, 11, 10, 8, 6, 4, 1, -1, -4, -6, -8, -10, -11, -12, -13,
             -13, -12, -11, -10, -8, -6, -4, -1, 1, 4, 6, 8, 10, 11, 12, 13)
SIN_TABLE = (1, 4, 6, 8, 10, 11, 12, 13, 13, 12, 11, 10, 8, 6, 4, 1,
             -1, -4, -6, -8, -10, -11, -12, -13, -13, -12, -11, -10, -8, -6, -4, -1)

# WORD FORMATS

MIXER_BITS = 8
COMB_BITS = 10
STAGE_BITS = 10
OUTPUT_BITS = 6
IIR_FRACTION = 2
HALFBAND_FRACTION = 2

# COEFFICIENTS IN 1/64

COEFFICIENT_SHIFT = 6
IIR_TOP = -16
IIR_BOTTOM_A = 32
IIR_BOTTOM_B = -48
HALFBAND_TOP = (1, 42)
HALFBAND_BOTTOM = (17, 58)


# ARITHMETIC

def round_even(value, shift):
    """Divide by 2**shift and round half to even."""
    if shift == 0:
        return value
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        floor += 1
    return floor


def saturate(value, bits):
    """Clamp to a signed word, with a flag that marks a saturation event."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, 1
    if value < low:
        return low, 1
    return value, 0


# MIXER AND COMB

def mixer_phases(count, freq):
    """Phase of each ADC sample, for a constant freq or one step per sample."""
    if np.ndim(freq) == 0:
        steps = np.full(count, int(freq) & 0xFFFFFFFF, dtype=np.uint64)
    else:
        steps = np.asarray(freq, dtype=np.uint64)[:count]
    phase = np.zeros(count, dtype=np.uint64)
    phase[1:] = np.cumsum(steps[:count - 1]) & np.uint64(0xFFFFFFFF)
    return phase


def mix(adc_i_codes, adc_q_codes, freq):
    level_i = 2 * np.asarray(adc_i_codes, dtype=np.int64) - 7
    level_q = 2 * np.asarray(adc_q_codes, dtype=np.int64) - 7
    index = (mixer_phases(len(level_i), freq) >> np.uint64(PHASE_BITS - TABLE_INDEX_BITS)).astype(np.int64)
    cos = np.asarray(COS_TABLE, dtype=np.int64)[index]
    sin = np.asarray(SIN_TABLE, dtype=np.int64)[index]
    return level_i * cos + level_q * sin, level_q * cos - level_i * sin


def comb(values):
    """Second-order comb by 2: c[j] = v[2j-1] + 2 v[2j] + v[2j+1]."""
    pairs = len(values) // 2
    v = np.concatenate(([0], np.asarray(values[:2 * pairs], dtype=np.int64)))
    return v[0:2 * pairs:2] + 2 * v[1:2 * pairs + 1:2] + v[2:2 * pairs + 2:2]


# IIR BY 3

def iir_decimate(values):
    """Parallel-allpass lowpass at 450 Msps, every third output kept."""
    scale = IIR_FRACTION
    outputs = []
    events = []
    x1 = x2 = 0
    top = 0
    bottom1 = bottom2 = 0
    for n, value in enumerate(values):
        x = int(value) << scale
        top = x1 - round_even(-IIR_TOP * x, COEFFICIENT_SHIFT) + round_even(-IIR_TOP * top, COEFFICIENT_SHIFT)
        forward = round_even(IIR_BOTTOM_A * x + IIR_BOTTOM_B * x1, COEFFICIENT_SHIFT) + x2
        feedback = round_even(IIR_BOTTOM_A * bottom2, COEFFICIENT_SHIFT) + round_even(IIR_BOTTOM_B * bottom1, COEFFICIENT_SHIFT)
        bottom = forward - feedback
        bottom2 = bottom1
        bottom1 = bottom
        x2 = x1
        x1 = x
        if n % 3 == 2:
            output, event = saturate(round_even(top + bottom, scale + 1), STAGE_BITS)
            outputs.append(output)
            events.append(event)
    return outputs, events


# HALF-BAND BY 2

def allpass_section(values, coefficient):
    """First-order allpass at the output rate: y = round(u[m-1] + a (u[m] - y[m-1]))."""
    outputs = []
    previous_input = 0
    previous_output = 0
    for value in values:
        difference = value - previous_output
        total = (previous_input << COEFFICIENT_SHIFT) + coefficient * difference
        output = round_even(total, COEFFICIENT_SHIFT)
        outputs.append(output)
        previous_input = value
        previous_output = output
    return outputs


def halfband_decimate(values):
    scale = HALFBAND_FRACTION
    pairs = len(values) // 2
    top = [int(values[2 * m + 1]) << scale for m in range(pairs)]
    bottom = [int(values[2 * m]) << scale for m in range(pairs)]
    for coefficient in HALFBAND_TOP:
        top = allpass_section(top, coefficient)
    for coefficient in HALFBAND_BOTTOM:
        bottom = allpass_section(bottom, coefficient)
    outputs = []
    events = []
    for upper, lower in zip(top, bottom):
        output, event = saturate(round_even(upper + lower, scale + 1), STAGE_BITS)
        outputs.append(output)
        events.append(event)
    return outputs, events


# OUTPUT SCALER

def scale_output(values, gain_shift):
    outputs = []
    events = []
    for value in values:
        output, event = saturate(round_even(int(value), gain_shift), OUTPUT_BITS)
        outputs.append(output)
        events.append(event)
    return outputs, events


# WHOLE CHAIN

def decimate_stages(adc_i_codes, adc_q_codes, freq, gain_shift):
    """Every stage's output for both channels, with per-sample saturation flags."""
    count = (len(adc_i_codes) // DECIMATION) * DECIMATION
    mixed = mix(adc_i_codes[:count], adc_q_codes[:count], freq)
    stages = {"mixer": mixed}
    combed = tuple(comb(v) for v in mixed)
    stages["comb"] = combed
    iir = tuple(iir_decimate(c) for c in combed)
    stages["iir"] = tuple(o for o, _ in iir)
    stages["iir_events"] = tuple(np.asarray(e, dtype=np.int64) for _, e in iir)
    halfband = tuple(halfband_decimate(o) for o, _ in iir)
    stages["halfband"] = tuple(o for o, _ in halfband)
    stages["halfband_events"] = tuple(np.asarray(e, dtype=np.int64) for _, e in halfband)
    output = tuple(scale_output(o, gain_shift) for o, _ in halfband)
    stages["output"] = tuple(o for o, _ in output)
    stages["output_events"] = tuple(np.asarray(e, dtype=np.int64) for _, e in output)
    return stages


def sample_events(stages):
    """Saturation events counted with each output sample m.

    The IIR outputs 2m and 2m+1 and the half-band and scaler outputs m,
    each for I and Q, belong to output sample m.
    """
    samples = len(stages["output"][0])
    total = np.zeros(samples, dtype=np.int64)
    for channel in (0, 1):
        iir = stages["iir_events"][channel][:2 * samples]
        total += iir[0::2] + iir[1::2]
        total += stages["halfband_events"][channel][:samples]
        total += stages["output_events"][channel][:samples]
    return total


def decimate(adc_i_codes, adc_q_codes, freq, gain_shift):
    """ADC codes to 6-bit output samples and saturation events per sample."""
    stages = decimate_stages(adc_i_codes, adc_q_codes, freq, gain_shift)
    return list(stages["output"][0]), list(stages["output"][1]), list(sample_events(stages))


def epoch_saturation(events, epoch_length):
    """Saturating event count of each whole epoch."""
    whole = len(events) // epoch_length
    return [min(65535, int(sum(events[k * epoch_length:(k + 1) * epoch_length]))) for k in range(whole)]


# FLOATING-POINT REFERENCE

def _fraction(value):
    return value / float(1 << COEFFICIENT_SHIFT)


def comb_polynomials():
    return np.array([1.0, 2.0, 1.0]), np.array([1.0])


def iir_branches():
    """Numerator and denominator in z^-1 of the top and bottom allpass."""
    top = _fraction(IIR_TOP)
    a = _fraction(IIR_BOTTOM_A)
    b = _fraction(IIR_BOTTOM_B)
    return (np.array([top, 1.0]), np.array([1.0, top])), (np.array([a, b, 1.0]), np.array([1.0, b, a]))


def iir_polynomials():
    (top_num, top_den), (bottom_num, bottom_den) = iir_branches()
    numerator = 0.5 * (np.convolve(top_num, bottom_den) + np.convolve(bottom_num, top_den))
    return numerator, np.convolve(top_den, bottom_den)


def _section_in_z2(coefficient):
    a = _fraction(coefficient)
    return np.array([a, 0.0, 1.0]), np.array([1.0, 0.0, a])


def halfband_branches():
    """Top and bottom allpass at the half-band's input rate (sections in z^-2)."""
    branches = []
    for coefficients in (HALFBAND_TOP, HALFBAND_BOTTOM):
        numerator = np.array([1.0])
        denominator = np.array([1.0])
        for coefficient in coefficients:
            num, den = _section_in_z2(coefficient)
            numerator = np.convolve(numerator, num)
            denominator = np.convolve(denominator, den)
        branches.append((numerator, denominator))
    return branches


def halfband_polynomials():
    (top_num, top_den), (bottom_num, bottom_den) = halfband_branches()
    delayed = np.concatenate(([0.0], np.convolve(bottom_num, top_den)))
    direct = np.concatenate((np.convolve(top_num, bottom_den), [0.0]))
    return 0.5 * (direct + delayed), np.concatenate((np.convolve(top_den, bottom_den), [0.0]))


def response(polynomials, frequency):
    """Complex response at normalized frequency (cycles per sample)."""
    numerator, denominator = polynomials
    z = np.exp(-2j * np.pi * np.asarray(frequency, dtype=float))
    return np.polyval(numerator[::-1], z) / np.polyval(denominator[::-1], z)


def group_delay(polynomials, frequency):
    """Group delay in samples of the stage's input rate."""
    def term(coefficients):
        z = np.exp(-2j * np.pi * np.asarray(frequency, dtype=float))
        k = np.arange(len(coefficients))
        return np.real(np.polyval((k * coefficients)[::-1], z) / np.polyval(coefficients[::-1], z))
    numerator, denominator = polynomials
    return term(numerator) - term(denominator)


def pole_radii():
    """Largest pole radius of each allpass section."""
    radii = {}
    (_, top_den), (_, bottom_den) = iir_branches()
    radii["iir top"] = max(abs(np.roots(top_den)))
    radii["iir bottom"] = max(abs(np.roots(bottom_den)))
    for name, coefficients in (("halfband top", HALFBAND_TOP), ("halfband bottom", HALFBAND_BOTTOM)):
        for coefficient in coefficients:
            radii["%s %d/64" % (name, coefficient)] = max(abs(np.roots(_section_in_z2(coefficient)[1])))
    return radii


def chain_delay_adc_samples(freq_hz):
    """Filter group delay of the chain in ADC samples at a baseband frequency."""
    f = np.asarray(freq_hz, dtype=float)
    comb_delay = group_delay(comb_polynomials(), f / ADC_RATE)
    iir_delay = group_delay(iir_polynomials(), f / (ADC_RATE / 2))
    halfband_delay = group_delay(halfband_polynomials(), f / (ADC_RATE / 6))
    return comb_delay + 2 * iir_delay + 6 * halfband_delay


def group_delay_samples(freq_hz):
    """Delay of the signal in output sample m behind the sample's date, 12m ADC samples.

    Output sample m is computed from ADC samples up to 12m + 11, so the
    signal it carries is that of ADC sample 12m + 11 - D, where D is the
    chain's filter group delay.
    """
    return (chain_delay_adc_samples(freq_hz) - (DECIMATION - 1)) / DECIMATION


def float_chain(adc_i_codes, adc_q_codes, freq):
    """The chain without rounding or saturation, from the same mixer output."""
    count = (len(adc_i_codes) // DECIMATION) * DECIMATION
    mixed_i, mixed_q = mix(adc_i_codes[:count], adc_q_codes[:count], freq)
    return float_chain_from_mixed(mixed_i + 1j * mixed_q)


def float_chain_from_mixed(mixed):
    """Comb, IIR and half-band in floating point on complex mixer output."""
    count = (len(mixed) // DECIMATION) * DECIMATION
    signal = np.asarray(mixed[:count], dtype=complex)
    combed = np.convolve(signal, [1.0, 2.0, 1.0])[:count][1::2]
    iir = _filter(iir_polynomials(), combed)[2::3]
    return _filter(halfband_polynomials(), iir)[1::2]


def _filter(polynomials, values):
    numerator, denominator = polynomials
    outputs = np.zeros(len(values), dtype=complex)
    order = len(denominator)
    for n in range(len(values)):
        total = 0j
        for k, b in enumerate(numerator):
            if n - k >= 0 and b != 0.0:
                total += b * values[n - k]
        for k in range(1, order):
            if n - k >= 0 and denominator[k] != 0.0:
                total -= denominator[k] * outputs[n - k]
        outputs[n] = total / denominator[0]
    return outputs


# NODE RANGES
# Each node's bound is its L1 norm from the stage input times the largest
# input, plus the L1 norm from every rounding point times half an LSB.

def _impulse(length):
    values = np.zeros(length)
    values[0] = 1.0
    return values


def iir_structure(x, errors=None):
    """The IIR datapath in floating point, with optional rounding errors injected."""
    length = len(x)
    errors = errors or {}
    zero = np.zeros(length)
    top_error = errors.get("top", zero)
    half_error = errors.get("half", zero)
    quarter_error = errors.get("quarter", zero)
    a = _fraction(IIR_BOTTOM_A)
    b = _fraction(IIR_BOTTOM_B)
    t = -_fraction(IIR_TOP)
    nodes = {name: np.zeros(length) for name in
             ("top forward", "top", "bottom mixed", "bottom forward", "bottom partial",
              "bottom feedback", "bottom", "sum")}
    for n in range(length):
        x1 = x[n - 1] if n >= 1 else 0.0
        x2 = x[n - 2] if n >= 2 else 0.0
        top1 = nodes["top"][n - 1] if n >= 1 else 0.0
        bottom1 = nodes["bottom"][n - 1] if n >= 1 else 0.0
        bottom2 = nodes["bottom"][n - 2] if n >= 2 else 0.0
        nodes["top forward"][n] = x1 - t * x[n]
        nodes["top"][n] = nodes["top forward"][n] + t * top1 + top_error[n]
        nodes["bottom mixed"][n] = a * x[n] + b * x1
        nodes["bottom forward"][n] = nodes["bottom mixed"][n] + x2
        nodes["bottom partial"][n] = nodes["bottom forward"][n] - a * bottom2 - half_error[n]
        nodes["bottom feedback"][n] = -b * bottom1 - quarter_error[n]
        nodes["bottom"][n] = nodes["bottom partial"][n] + nodes["bottom feedback"][n]
        nodes["sum"][n] = nodes["top"][n] + nodes["bottom"][n]
    return nodes


def halfband_structure(top_input, bottom_input, errors=None):
    """The half-band datapath at its output rate, with optional rounding errors."""
    length = len(top_input)
    errors = errors or {}
    nodes = {}
    branches = {}
    for name, values, coefficients in (("top", top_input, HALFBAND_TOP), ("bottom", bottom_input, HALFBAND_BOTTOM)):
        for index, coefficient in enumerate(coefficients):
            label = "%s section %d" % (name, index + 1)
            a = _fraction(coefficient)
            error = errors.get(label, np.zeros(length))
            difference = np.zeros(length)
            output = np.zeros(length)
            for m in range(length):
                previous_input = values[m - 1] if m >= 1 else 0.0
                previous_output = output[m - 1] if m >= 1 else 0.0
                difference[m] = values[m] - previous_output
                output[m] = previous_input + a * difference[m] + error[m]
            nodes[label + " difference"] = difference
            nodes[label] = output
            values = output
        branches[name] = values
    nodes["sum"] = branches["top"] + branches["bottom"]
    return nodes


# Word of each node: total bits and fraction bits, as built in the RTL.
IIR_WORDS = {
    "top forward": (13, 2), "top": (13, 2), "bottom mixed": (13, 2), "bottom forward": (14, 2),
    "bottom partial": (14, 2), "bottom feedback": (14, 2), "bottom": (14, 2), "sum": (14, 2),
}
HALFBAND_WORDS = {
    "top section 1 difference": (14, 2), "top section 1": (13, 2),
    "top section 2 difference": (14, 2), "top section 2": (14, 2),
    "bottom section 1 difference": (14, 2), "bottom section 1": (13, 2),
    "bottom section 2 difference": (14, 2), "bottom section 2": (14, 2),
    "sum": (15, 2),
}
STAGE_INPUT_LIMIT = 1 << (STAGE_BITS - 1)


def node_bounds(length=1024):
    """L1 norm, rounding allowance and word of every internal node."""
    bounds = {}
    half_lsb = 0.5 / (1 << IIR_FRACTION)
    response = iir_structure(_impulse(length))
    error_responses = [iir_structure(np.zeros(length), {source: _impulse(length)})
                       for source in ("top", "half", "quarter")]
    for name, word in IIR_WORDS.items():
        l1 = float(np.sum(np.abs(response[name])))
        allowance = sum(float(np.sum(np.abs(e[name]))) for e in error_responses) * half_lsb
        bounds["iir " + name] = (l1, allowance, word)

    half_lsb = 0.5 / (1 << HALFBAND_FRACTION)
    zero = np.zeros(length)
    response = {}
    response.update({"top " + k[4:]: v for k, v in halfband_structure(_impulse(length), zero).items() if k.startswith("top")})
    response.update({"bottom " + k[7:]: v for k, v in halfband_structure(zero, _impulse(length)).items() if k.startswith("bottom")})
    sources = [k for k in HALFBAND_WORDS if k.endswith("1") or k.endswith("2")]
    error_responses = [halfband_structure(zero, zero, {source: _impulse(length)}) for source in sources]
    for name, word in HALFBAND_WORDS.items():
        if name == "sum":
            # The branches take different input samples, so their norms add.
            l1 = bounds["halfband top section 2"][0] + bounds["halfband bottom section 2"][0]
        else:
            l1 = float(np.sum(np.abs(response[name])))
        allowance = sum(float(np.sum(np.abs(e[name]))) for e in error_responses) * half_lsb
        bounds["halfband " + name] = (l1, allowance, word)
    return bounds
