import itertools
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import decimator  # noqa: E402

STAGE_RATE = decimator.ADC_RATE / 6
PASSBAND_EDGE = 35.25e6
STOPBAND_EDGE = 39.75e6
RIPPLE_LIMIT = 0.007
STOPBAND_LIMIT = 26.0
WORD_BITS = 7
SCALE = 1 << decimator.COEFFICIENT_SHIFT
SEARCH_DENSITY = 2
SCREEN_STEP = 20
SCREEN_FLOOR = 25.0
CHECK_DENSITY = 20
WORKERS = 4
TOP_CHUNK = 8
MODEL_SET = (decimator.HALFBAND_TOP, decimator.HALFBAND_BOTTOM)
APPENDIX_SET = ((8, 42), (25, 57))    # top, bottom


# FREQUENCY GRIDS

def grids(density):
    # Density 1 is the grid of test_halfband_response, and every higher
    # density contains its points.
    passband = np.linspace(0.0, PASSBAND_EDGE / STAGE_RATE, 2000 * density + 1)
    stopband = np.linspace(STOPBAND_EDGE / STAGE_RATE, 0.5, 4000 * density + 1)
    return passband, stopband


# BRANCH RESPONSES

def codes():
    # Seven bits are a sign and six fraction bits, -64 to 63 in 64ths. Code
    # -64 puts the section's poles on the unit circle, so it is left out.
    return np.arange(-SCALE + 1, SCALE)


def branch_pairs():
    # The two sections of a branch commute, so each branch is an unordered pair.
    return np.array(list(itertools.combinations_with_replacement(codes(), 2)))


def branch_responses(pairs, frequency):
    """Response of each two-section branch at the stage's input rate."""
    delay = np.exp(-4j * np.pi * np.asarray(frequency))
    result = np.ones((len(pairs), len(delay)), dtype=complex)
    for column in range(pairs.shape[1]):
        a = pairs[:, column:column + 1] / SCALE
        result *= (a + delay) / (1 + a * delay)
    return result


def gains(top_pairs, bottom_pairs, frequency):
    """|H|^2 of matching rows of top and bottom pairs."""
    top = branch_responses(top_pairs, frequency)
    bottom = branch_responses(bottom_pairs, frequency) * np.exp(-2j * np.pi * np.asarray(frequency))
    return np.abs(0.5 * (top + bottom)) ** 2


def figures(top_pair, bottom_pair, density):
    passband, stopband = grids(density)
    top, bottom = np.array([top_pair]), np.array([bottom_pair])
    passband_db = 10 * np.log10(gains(top, bottom, passband)[0] + 1e-30)
    stopband_db = 10 * np.log10(gains(top, bottom, stopband)[0] + 1e-30)
    return float(passband_db.max() - passband_db.min()), float(-stopband_db.max())


# EXHAUSTIVE SEARCH

_screen = {}


def _start_worker(top, bottom):
    _screen["top"] = top
    _screen["bottom"] = bottom


def _screen_chunk(start):
    # |H|^2 = (1 + Re(T conj(z^-1 B))) / 2 since both branches are allpass.
    top = _screen["top"][start:start + TOP_CHUNK]
    bottom = _screen["bottom"]
    product = (top.real[:, None, :] * bottom.real[None, :, :]
               + top.imag[:, None, :] * bottom.imag[None, :, :])
    peak = 0.5 + 0.5 * product.max(axis=2)
    return start, -10 * np.log10(np.maximum(peak, 1e-30))


def screen(pairs):
    """Stopband of every set on every SCREEN_STEP-th point of the search grid."""
    _, stopband = grids(SEARCH_DENSITY)
    points = stopband[::SCREEN_STEP]
    top = branch_responses(pairs, points)
    bottom = branch_responses(pairs, points) * np.exp(-2j * np.pi * points)
    attenuation = np.empty((len(pairs), len(pairs)))
    with multiprocessing.Pool(WORKERS, _start_worker, (top, bottom)) as pool:
        for start, rows in pool.imap_unordered(_screen_chunk, range(0, len(pairs), TOP_CHUNK)):
            attenuation[start:start + len(rows)] = rows
    return attenuation, len(points)


def evaluate(top_pairs, bottom_pairs, density, chunk=256):
    """Ripple and stopband of each listed set on the full grid."""
    passband, stopband = grids(density)
    ripple = np.empty(len(top_pairs))
    attenuation = np.empty(len(top_pairs))
    for start in range(0, len(top_pairs), chunk):
        rows = slice(start, start + chunk)
        passband_db = 10 * np.log10(gains(top_pairs[rows], bottom_pairs[rows], passband) + 1e-30)
        stopband_db = 10 * np.log10(gains(top_pairs[rows], bottom_pairs[rows], stopband) + 1e-30)
        ripple[rows] = passband_db.max(axis=1) - passband_db.min(axis=1)
        attenuation[rows] = -stopband_db.max(axis=1)
    return ripple, attenuation


# POWER COMPLEMENT

def complement_error(top_pair, bottom_pair):
    frequency = np.linspace(0.0, 0.5, 4001)
    top, bottom = np.array([top_pair]), np.array([bottom_pair])
    return float(np.max(np.abs(gains(top, bottom, frequency) + gains(top, bottom, 0.5 - frequency) - 1.0)))


def ripple_from_stopband(attenuation):
    return -10 * np.log10(1 - 10 ** (-np.asarray(attenuation) / 10))


def stopband_for_ripple(ripple):
    return -10 * np.log10(1 - 10 ** (-np.asarray(ripple) / 10))


# SHIFT-ADD CODES
# halfband_section adds 2^HIGH, and 2^MIDDLE and 2^LOW each with sign -1, 0
# or +1, all shifts 0 to 6.

def shift_add_codes():
    found = set()
    for high, middle, low in itertools.product(range(7), repeat=3):
        for middle_sign, low_sign in itertools.product((-1, 0, 1), repeat=2):
            found.add((1 << high) + middle_sign * (1 << middle) + low_sign * (1 << low))
    return found


# WORD WIDTHS
# The model's node bounds are taken with the candidate coefficients in place,
# against the words of HALFBAND_WORDS.

def wider_nodes(candidate):
    """Half-band nodes whose bound would not fit their word with these coefficients."""
    top_pair, bottom_pair = candidate
    saved = decimator.HALFBAND_TOP, decimator.HALFBAND_BOTTOM
    decimator.HALFBAND_TOP, decimator.HALFBAND_BOTTOM = tuple(top_pair), tuple(bottom_pair)
    try:
        bounds = decimator.node_bounds()
    finally:
        decimator.HALFBAND_TOP, decimator.HALFBAND_BOTTOM = saved
    nodes = []
    for name, (l1, allowance, (bits, fraction)) in bounds.items():
        if not name.startswith("halfband"):
            continue
        largest = ((1 << (bits - 1)) - 1) / (1 << fraction)
        guard = max(0, math.ceil(math.log2(l1)))
        if l1 * decimator.STAGE_INPUT_LIMIT + allowance > largest or bits - fraction != decimator.STAGE_BITS + guard:
            nodes.append(name)
    return nodes


# REPORT

def set_label(top_pair, bottom_pair):
    return "(%d, %d) (%d, %d)" % (top_pair[0], top_pair[1], bottom_pair[0], bottom_pair[1])


def table_header():
    return "%-22s %10s %10s %12s %8s   %-10s %-6s %s" % (
        "top, bottom in 1/64", "ripple dB", "stop dB", "from stop dB", "radius", "shift-add", "words", "meets both")


def table_row(top_pair, bottom_pair, representable):
    ripple, attenuation = figures(top_pair, bottom_pair, CHECK_DENSITY)
    radius = np.sqrt(max(abs(c) for c in tuple(top_pair) + tuple(bottom_pair)) / SCALE)
    fits = all(c in representable for c in tuple(top_pair) + tuple(bottom_pair))
    meets = ripple <= RIPPLE_LIMIT and attenuation >= STOPBAND_LIMIT
    return "%-22s %10.5f %10.3f %12.5f %8.4f   %-10s %-6s %s" % (
        set_label(top_pair, bottom_pair), ripple, attenuation, ripple_from_stopband(attenuation), radius,
        "yes" if fits else "no", "wider" if wider_nodes((top_pair, bottom_pair)) else "kept",
        "yes" if meets else "no")


def main():
    started = time.time()
    top_model, bottom_model = MODEL_SET
    top_reference, bottom_reference = APPENDIX_SET

    # REPRODUCE THE PROJECT FIGURES
    # The branch form here must give the response of the model's polynomials,
    # and the Appendix A.2 set the figures that it fails with.
    frequency = np.linspace(0.0, 0.5, 2001)
    ours = gains(np.array([top_model]), np.array([bottom_model]), frequency)[0]
    model = np.abs(decimator.response(decimator.halfband_polynomials(), frequency)) ** 2
    if not np.allclose(ours, model, rtol=0, atol=1e-12):
        sys.exit("response differs from decimator.halfband_polynomials")
    ripple, attenuation = figures(top_reference, bottom_reference, 1)
    print("Half-band by 2 at %.0f Msps, passband 0 to %.2f MHz, stopband %.2f to %.1f MHz"
          % (STAGE_RATE / 1e6, PASSBAND_EDGE / 1e6, STOPBAND_EDGE / 1e6, STAGE_RATE / 2e6))
    print("Appendix A.2 set of Low Power Reduced Complexity Filtering and Improved Tracking Accuracy for GNSS,")
    print("top %s and bottom %s in 1/64, on the unit test's grid: ripple %.4f dB, stopband %.2f dB"
          % (top_reference, bottom_reference, ripple, attenuation))
    if round(ripple, 3) != 0.012 or round(attenuation, 1) != 25.6:
        sys.exit("reference figures not reproduced (expected 0.012 dB and 25.6 dB)")
    print()

    # POWER COMPLEMENT
    # The passband grid mirrored about 37.5 MHz is every other point of the
    # stopband grid, so on these grids the ripple follows from the stopband.
    passband, stopband = grids(1)
    mirrored = np.max(np.abs(0.5 - passband[::-1] - stopband[::2]))
    rng = np.random.default_rng(1)
    samples = [APPENDIX_SET, MODEL_SET] + [
        (tuple(sorted(rng.integers(-63, 64, 2))), tuple(sorted(rng.integers(-63, 64, 2)))) for _ in range(200)]
    error = max(complement_error(*s) for s in samples)
    print("Power complement |H(f)|^2 + |H(75 MHz - f)|^2 - 1: largest error %.1e over %d sets"
          % (error, len(samples)))
    print("Passband grid mirrored onto the stopband grid: largest offset %.1e cycles per sample" % mirrored)
    print("Ripple of %.3f dB needs %.3f dB of stopband, and %.0f dB of stopband gives %.4f dB of ripple"
          % (RIPPLE_LIMIT, stopband_for_ripple(RIPPLE_LIMIT), STOPBAND_LIMIT, ripple_from_stopband(STOPBAND_LIMIT)))
    if error > 1e-12 or mirrored > 1e-12:
        sys.exit("power complement does not hold")
    print()

    # SHIFT-ADD CODES
    representable = shift_add_codes()
    missing = [c for c in codes() if c not in representable]
    print("Codes %d to %d in 1/64 (sign and %d fraction bits, -64 left out as unstable): %d"
          % (codes()[0], codes()[-1], WORD_BITS - 1, len(codes())))
    print("Codes that halfband_section's 2^HIGH +/- 2^MIDDLE +/- 2^LOW cannot form: %s"
          % (", ".join(str(c) for c in missing) if missing else "none"))
    print()

    # SCREEN EVERY SET
    # Points of the screen are a subset of the search grid, so a set's stopband
    # on the screen is never below its stopband on the search grid.
    pairs = branch_pairs()
    screened, points = screen(pairs)
    total = screened.size
    screen_time = time.time() - started
    top_index, bottom_index = np.nonzero(screened >= SCREEN_FLOOR)
    print("Sets: %d branch pairs for each branch, %d sets" % (len(pairs), total))
    print("Screen: stopband on %d points (every %dth of the search grid), %d sets at %.1f dB or more"
          % (points, SCREEN_STEP, len(top_index), SCREEN_FLOOR))
    best_screened = np.unravel_index(np.argmax(screened), screened.shape)
    print("Best on the screen: %s, %.3f dB" % (set_label(pairs[best_screened[0]], pairs[best_screened[1]]),
                                               screened[best_screened]))
    print()

    # FULL SEARCH GRID
    survivors_top = pairs[top_index]
    survivors_bottom = pairs[bottom_index]
    ripple, attenuation = evaluate(survivors_top, survivors_bottom, SEARCH_DENSITY)
    predicted = ripple_from_stopband(attenuation)
    print("Search grid, %d times the unit test's: both figures of the %d screened sets"
          % (SEARCH_DENSITY, len(ripple)))
    print("Largest difference between the ripple and the ripple from the stopband: %.1e dB"
          % np.max(np.abs(ripple - predicted)))
    meets = (ripple <= RIPPLE_LIMIT) & (attenuation >= STOPBAND_LIMIT)
    print("Sets at %.0f dB or more: %d, with %.3f dB or less: %d, meeting both: %d"
          % (STOPBAND_LIMIT, np.sum(attenuation >= STOPBAND_LIMIT), RIPPLE_LIMIT,
             np.sum(ripple <= RIPPLE_LIMIT), np.sum(meets)))
    by_stopband = np.argsort(-attenuation, kind="stable")
    by_ripple = np.argsort(ripple, kind="stable")
    print("Best stopband and best ripple are the same set: %s"
          % ("yes" if by_stopband[0] == by_ripple[0] or attenuation[by_ripple[0]] == attenuation[by_stopband[0]]
             else "no"))
    print()

    # WORDS AND SHIFT-ADD CODES OF THE SETS THAT MEET BOTH
    meeting = [index for index in by_stopband if meets[index]]
    with multiprocessing.Pool(WORKERS) as pool:
        widened = pool.map(wider_nodes, [(survivors_top[i], survivors_bottom[i]) for i in meeting])
    formable = [index for index in meeting
                if all(c in representable for c in np.concatenate((survivors_top[index], survivors_bottom[index])))]
    kept = [index for index, nodes in zip(meeting, widened) if not nodes and index in formable]
    print("Of the sets meeting both, %d use only shift-add codes, %d keep every word of HALFBAND_WORDS,"
          % (len(formable), sum(1 for nodes in widened if not nodes)))
    print("and %d do both" % len(kept))
    better = widened[:meeting.index(kept[0])] if kept else widened
    counts = {}
    for nodes in better:
        for name in nodes:
            counts[name] = counts.get(name, 0) + 1
    print("The %d sets above the best that does both would widen: %s"
          % (len(better), ", ".join("%s (%d sets)" % item for item in sorted(counts.items()))))
    print()

    # DENSER CHECK
    print("Best twelve sets, best six that keep every word, the Appendix A.2 set and the model's set,")
    print("figures on a grid %d times the unit test's" % CHECK_DENSITY)
    print(table_header())
    for index in by_stopband[:12]:
        print(table_row(survivors_top[index], survivors_bottom[index], representable))
    for index in kept[:6]:
        print(table_row(survivors_top[index], survivors_bottom[index], representable))
    print(table_row(top_reference, bottom_reference, representable))
    print(table_row(top_model, bottom_model, representable))
    print()
    print("Run time %.0f s, screen %.0f s, %d workers" % (time.time() - started, screen_time, WORKERS))


if __name__ == "__main__":
    main()
