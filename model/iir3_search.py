import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import decimator  # noqa: E402

STAGE_RATE = decimator.ADC_RATE / 2
PASSBAND_EDGE = 30.0e6
STOPBAND_EDGE = 112.5e6
RIPPLE_LIMIT = 0.007
STOPBAND_LIMIT = 25.0
STATED_FRACTION = 3
FRACTIONS = (3, 4, 5)
SEARCH_DENSITY = 2
CHECK_DENSITY = 20
APPENDIX_SET = (-0.25, 0.5, -0.875)    # at, ab, bb


# FREQUENCY GRIDS

def grids(density):
    # Density 1 is the grid of test_iir_response, and every higher density
    # contains its points.
    passband = np.linspace(0.0, PASSBAND_EDGE / STAGE_RATE, 2000 * density + 1)
    stopband = np.linspace(STOPBAND_EDGE / STAGE_RATE, 0.5, 4000 * density + 1)
    return passband, stopband


# RESPONSE OF ONE SET

def polynomials(top, bottom_a, bottom_b):
    top_num, top_den = np.array([top, 1.0]), np.array([1.0, top])
    bottom_num, bottom_den = np.array([bottom_a, bottom_b, 1.0]), np.array([1.0, bottom_b, bottom_a])
    numerator = 0.5 * (np.convolve(top_num, bottom_den) + np.convolve(bottom_num, top_den))
    return numerator, np.convolve(top_den, bottom_den)


def figures(top, bottom_a, bottom_b, density):
    # Every stable set has unity gain at DC, so the peak-to-peak ripple equals
    # the droop that the unit test measures.
    passband, stopband = grids(density)
    response = polynomials(top, bottom_a, bottom_b)
    passband_db = 20 * np.log10(np.abs(decimator.response(response, passband)) + 1e-15)
    stopband_db = 20 * np.log10(np.abs(decimator.response(response, stopband)) + 1e-15)
    return float(passband_db.max() - passband_db.min()), float(-stopband_db.max())


def word_bits(values):
    fraction = 0
    while any(v * (1 << fraction) != round(v * (1 << fraction)) for v in values):
        fraction += 1
    codes = [int(round(v * (1 << fraction))) for v in values]
    widths = [(c if c >= 0 else -c - 1).bit_length() + 1 for c in codes]
    return max(widths + [fraction + 1])


# EXHAUSTIVE SEARCH

def search(fraction, density):
    """Ripple and stopband of every stable set on a grid of 2^-fraction."""
    scale = 1 << fraction
    passband, stopband = grids(density)
    delay = np.exp(-2j * np.pi * np.concatenate((passband, stopband)))
    count = len(passband)

    # Stability of the second-order section needs |ab| < 1 and |bb| < 1 + ab.
    tops = np.arange(-scale + 1, scale) / scale
    top_response = (tops[:, None] + delay) / (1 + tops[:, None] * delay)
    rows = []
    for a_code in range(-scale + 1, scale):
        bottom_a = a_code / scale
        bottom_b = np.arange(-scale - a_code + 1, scale + a_code) / scale
        bottom_response = ((bottom_a + bottom_b[:, None] * delay + delay ** 2)
                           / (1 + bottom_b[:, None] * delay + bottom_a * delay ** 2))
        for index, top in enumerate(tops):
            gain_db = 20 * np.log10(np.abs(0.5 * (top_response[index] + bottom_response)) + 1e-15)
            ripple = gain_db[:, :count].max(axis=1) - gain_db[:, :count].min(axis=1)
            attenuation = -gain_db[:, count:].max(axis=1)
            rows.append(np.column_stack((np.full(len(bottom_b), top), np.full(len(bottom_b), bottom_a),
                                         bottom_b, ripple, attenuation)))
    return np.concatenate(rows)


def pareto(results, ripple_limit, stopband_floor):
    front = []
    best = stopband_floor
    for row in results[np.lexsort((-results[:, 4], results[:, 3]))]:
        if row[3] > ripple_limit:
            break
        if row[4] > best:
            front.append(row)
            best = row[4]
    return front


# REPORT

def table_row(label, top, bottom_a, bottom_b):
    ripple, attenuation = figures(top, bottom_a, bottom_b, CHECK_DENSITY)
    meets = ripple <= RIPPLE_LIMIT and attenuation >= STOPBAND_LIMIT
    return "%-22s %8.5f %8.5f %8.5f %4d %10.4f %10.2f   %s" % (
        label, top, bottom_a, bottom_b, word_bits((top, bottom_a, bottom_b)),
        ripple, attenuation, "yes" if meets else "no")


def summary_cell(row):
    if row is None:
        return "none"
    ripple, attenuation = figures(*row[:3], CHECK_DENSITY)
    return "%.5f %.5f %.5f (%d bits) %.4f dB %.2f dB" % (row[0], row[1], row[2], word_bits(row[:3]),
                                                          ripple, attenuation)


def table_header():
    return "%-22s %8s %8s %8s %4s %10s %10s   %s" % (
        "set", "at", "ab", "bb", "bits", "ripple dB", "stop dB", "meets both")


def main():
    reference = APPENDIX_SET

    # REPRODUCE THE PROJECT FIGURES
    # The model's structure with its own coefficients must give the model's
    # polynomials, and the Appendix A.2 set the figures that it failed with.
    model_set = tuple(decimator._fraction(c) for c in
                      (decimator.IIR_TOP, decimator.IIR_BOTTOM_A, decimator.IIR_BOTTOM_B))
    for ours, model in zip(polynomials(*model_set), decimator.iir_polynomials()):
        if not np.allclose(ours, model, rtol=0, atol=1e-15):
            sys.exit("polynomials differ from decimator.iir_polynomials")
    ripple, attenuation = figures(*reference, 1)
    print("IIR by 3 at %.0f Msps, passband 0 to %.1f MHz, stopband %.1f to %.1f MHz"
          % (STAGE_RATE / 1e6, PASSBAND_EDGE / 1e6, STOPBAND_EDGE / 1e6, STAGE_RATE / 2e6))
    print("Appendix A.2 set of Low Power Reduced Complexity Filtering and Improved Tracking Accuracy for GNSS")
    print("on the unit test's grid: ripple %.4f dB, stopband %.2f dB" % (ripple, attenuation))
    if round(ripple, 4) != 0.0105 or round(attenuation, 1) != 22.7:
        sys.exit("reference figures not reproduced (expected 0.0105 dB and 22.7 dB)")
    print()

    # SEARCH EVERY GRID
    summary = []
    stated = None
    for fraction in FRACTIONS:
        results = search(fraction, SEARCH_DENSITY)
        if fraction == STATED_FRACTION:
            stated = results
        meets = results[(results[:, 3] <= RIPPLE_LIMIT) & (results[:, 4] >= STOPBAND_LIMIT)]
        low_ripple = results[results[:, 3] <= RIPPLE_LIMIT]
        deep = results[results[:, 4] >= STOPBAND_LIMIT]
        summary.append((fraction, len(results), len(meets),
                        low_ripple[np.argmax(low_ripple[:, 4])] if len(low_ripple) else None,
                        deep[np.argmin(deep[:, 3])] if len(deep) else None))

    print("Exhaustive search over every stable set (|at| < 1, |ab| < 1, |bb| < 1 + ab) on a grid of 2^-f.")
    print("Sets are screened on a grid %d times the unit test's and the figures below are on one %d times."
          % (SEARCH_DENSITY, CHECK_DENSITY))
    print("%-3s %7s %10s   %-52s %-52s" % ("f", "sets", "meet both", "best stopband with ripple <= 0.007 dB",
                                           "best ripple with stopband >= 25 dB"))
    for fraction, count, meeting, low_ripple, deep in summary:
        print("%-3d %7d %10d   %-52s %-52s" % (fraction, count, meeting, summary_cell(low_ripple),
                                                  summary_cell(deep)))
    print()

    # STATED WORDLENGTH IN DETAIL
    print("Appendix A.2 set, its neighbours one step away and every set that meets both, f = %d" % STATED_FRACTION)
    print(table_header())
    print(table_row("Appendix A.2", *reference))
    for row in stated[(stated[:, 3] <= RIPPLE_LIMIT) & (stated[:, 4] >= STOPBAND_LIMIT)]:
        print(table_row("meets both", *row[:3]))
    step = 1.0 / (1 << STATED_FRACTION)
    for position, name in enumerate(("at", "ab", "bb")):
        for sign in (-1, 1):
            neighbour = list(reference)
            neighbour[position] += sign * step
            matches = stated[np.all(np.isclose(stated[:, :3], neighbour), axis=1)]
            if len(matches):
                print(table_row("%s %+.3f" % (name, sign * step), *neighbour))
    print()

    others = stated[~np.all(np.isclose(stated[:, :3], reference), axis=1)]
    dominating = others[(others[:, 3] <= ripple) & (others[:, 4] >= attenuation)]
    print("Sets with ripple and stopband both at least as good as Appendix A.2, f = %d" % STATED_FRACTION)
    print(table_header())
    for row in dominating:
        print(table_row("better", *row[:3]))
    print()
    print("Ripple against stopband front, f = %d, ripple up to 0.05 dB and stopband above 15 dB" % STATED_FRACTION)
    print(table_header())
    for row in pareto(stated, 0.05, 15.0):
        print(table_row("front", *row[:3]))


if __name__ == "__main__":
    main()
