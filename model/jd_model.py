#!/usr/bin/env python3
# ============================================================================
# jd_model.py    Bit-exact reference model of the joint detector
# ============================================================================

import math
import os
import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CODES            = 16
ANTENNAS         = 8
TAPS             = 8
SPREADING        = 16
CHIPS            = SPREADING + TAPS - 1
OVERLAP          = TAPS - 1
PERIODS          = 44
FIELD_PERIODS    = 22
TERMS            = 3 * CODES
LANES            = 4
GROUPS           = CODES // LANES
BANK_WORDS       = GROUPS * TERMS
PERIOD_WORDS     = CODES // 2
SLOT_WORDS       = PERIODS * PERIOD_WORDS
TAP_WORDS        = ANTENNAS * CODES * TAPS // 2
SYMBOLS          = PERIODS * CODES
MAX_PASSES       = 8

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

TAP_BITS         = 12
CHIP_BITS        = 12
PRODUCT_BITS     = 16
CORR_ACC_BITS    = 18
CORR_BITS        = 12
MF_BITS          = 14
LLR_BITS         = 6
CANCEL_BITS      = 14
ENERGY_BITS      = 14
WEIGHT_BITS      = 14
RESIDUAL_BITS    = 14
POWER_BITS       = 16
DENOMINATOR_BITS = 16
GAIN_BITS        = 12
NOISE_BITS       = 12

# ----------------------------------------------------------------------------
# Shifts and limits
# ----------------------------------------------------------------------------

SPREAD_SHIFT     = 2
PRODUCT_SHIFT    = 10
CORR_SHIFT       = 4
CANCEL_SHIFT     = 3
ENERGY_SHIFT     = 8
WEIGHT_SHIFT     = 6
NOISE_SHIFT      = 4
GAIN_SHIFT       = 8
LLR_SHIFT        = 16
SQUARE_SHIFT     = 5

QUOTIENT_MAX     = 4095
QUOTIENT_ONE     = 1 << 20
VARIANCE_FULL    = 63
VARIANCE_BASE    = 64
MEAN_SCALE       = 31
MEAN_SOFTNESS    = 8

# ----------------------------------------------------------------------------
# Mapper tables, L = 0 to 31
# ----------------------------------------------------------------------------

MEAN_TABLE   = (0, 4, 8, 11, 14, 17, 20, 22, 24, 25,
                26, 27, 28, 29, 29, 30, 30, 30, 30, 30) + (31,) * 12
SQUARE_TABLE = (0, 1, 2, 4, 6, 9, 13, 15, 18, 20,
                21, 23, 25, 26, 26, 28, 28, 28, 28, 28) + (30,) * 12

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

# Set to a Tally to count how often each saturation clamps.
tally = None


class Tally:
    def __init__(self):
        self.calls = Counter()
        self.hits = Counter()

    def note(self, site, hit):
        self.calls[site] += 1
        if hit:
            self.hits[site] += 1


def rnd(x, s):
    """Round half up by s bits (Batumira-JD Joint Detector, section 2.2).

    Python's >> floors toward minus infinity, which is the arithmetic shift
    that the rule asks for, also for negative x.
    """
    return (x + (1 << (s - 1))) >> s


def sat(x, n, site=None):
    top = (1 << (n - 1)) - 1
    bottom = -top - 1
    y = bottom if x < bottom else top if x > top else x
    if tally is not None and site:
        tally.note(site, y != x)
    return y


def satu(x, n, site=None):
    top = (1 << n) - 1
    y = 0 if x < 0 else top if x > top else x
    if tally is not None and site:
        tally.note(site, y != x)
    return y


def conj(value):
    return (value[0], sat(-value[1], CORR_BITS, "conj"))


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


# ----------------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------------

def spreading_chips(ovsf, scramble):
    """Chips of one code (Batumira-JD Joint Detector, section 2.3)."""
    chips = []
    for q in range(SPREADING):
        flip = (bin(ovsf & q).count("1") + (scramble >> q)) & 1
        chips.append(-1 if flip else 1)
    return chips


def spread_channels(taps, codes, scramble):
    """Spread channels b[a][k][m] as (I, Q) pairs.

    taps[a][k][p] is the (I, Q) tap p of antenna a and code k, and codes[k]
    the OVSF index of code k (Batumira-JD Joint Detector, section 2.3).
    """
    chips = [spreading_chips(codes[k], scramble) for k in range(CODES)]
    channels = []
    for a in range(ANTENNAS):
        per_code = []
        for k in range(CODES):
            row = []
            for m in range(CHIPS):
                sum_re = 0
                sum_im = 0
                for p in range(TAPS):
                    if 0 <= m - p < SPREADING:
                        chip = chips[k][m - p]
                        sum_re += chip * taps[a][k][p][0]
                        sum_im += chip * taps[a][k][p][1]
                row.append((sat(rnd(sum_re, SPREAD_SHIFT), CHIP_BITS, "b"),
                            sat(rnd(sum_im, SPREAD_SHIFT), CHIP_BITS, "b")))
            per_code.append(row)
        channels.append(per_code)
    return channels


# ----------------------------------------------------------------------------
# Correlation blocks
# ----------------------------------------------------------------------------

def product(x, y):
    """conj(x) * y of two spread chips (Batumira-JD Joint Detector, section 2.4)."""
    re = x[0] * y[0] + x[1] * y[1]
    im = x[0] * y[1] - x[1] * y[0]
    return (sat(rnd(re, PRODUCT_SHIFT), PRODUCT_BITS, "product"),
            sat(rnd(im, PRODUCT_SHIFT), PRODUCT_BITS, "product"))


def correlate(channels, i, j, offset, length):
    acc_re = 0
    acc_im = 0
    for a in range(ANTENNAS):
        first = channels[a][i]
        second = channels[a][j]
        for m in range(length):
            p_re, p_im = product(first[m + offset], second[m])
            acc_re = sat(acc_re + p_re, CORR_ACC_BITS, "corr_acc")
            acc_im = sat(acc_im + p_im, CORR_ACC_BITS, "corr_acc")
    return (sat(rnd(acc_re, CORR_SHIFT), CORR_BITS, "corr_final"),
            sat(rnd(acc_im, CORR_SHIFT), CORR_BITS, "corr_final"))


def correlation_blocks(channels):
    """Blocks (R-1, R0, R+1), each indexed [k][j] (Batumira-JD Joint Detector, section 2.4).

    The sums follow the builder's order: pairs by i then j, antennas
    in turn and rising m within an antenna.
    """
    minus = [[None] * CODES for _ in range(CODES)]
    zero = [[None] * CODES for _ in range(CODES)]
    plus = [[None] * CODES for _ in range(CODES)]
    for i in range(CODES):
        for j in range(CODES):
            if j >= i:
                zero[i][j] = correlate(channels, i, j, 0, CHIPS)
                if j > i:
                    zero[j][i] = conj(zero[i][j])
            plus[i][j] = correlate(channels, i, j, SPREADING, OVERLAP)
            minus[j][i] = conj(plus[i][j])
    return (minus, zero, plus)


def build_blocks(taps, codes, scramble):
    return correlation_blocks(spread_channels(taps, codes, scramble))


# ----------------------------------------------------------------------------
# Correlation bank layout
# ----------------------------------------------------------------------------

def corr_field(value):
    return ((value[1] & 0xfff) << 12) | (value[0] & 0xfff)


def bank_words(blocks):
    """Words of macros a and b of one bank (Batumira-JD Joint Detector, section 3.2).

    Address g * 48 + t holds term t of group g of a period, lane l of
    the group serving code g * LANES + l.
    """
    macro_a = []
    macro_b = []
    for group in range(GROUPS):
        for t in range(TERMS):
            block = blocks[t // CODES]
            j = t % CODES
            fields = [corr_field(block[group * LANES + lane][j]) for lane in range(LANES)]
            macro_a.append(fields[0] | (fields[1] << 32))
            macro_b.append(fields[2] | (fields[3] << 32))
    return macro_a, macro_b


# ----------------------------------------------------------------------------
# Soft-mean mapper
# ----------------------------------------------------------------------------

def soft_mean(llr):
    """TM[L] for L = -32 to 31 (Batumira-JD Joint Detector, section 2.5)."""
    return MEAN_TABLE[llr] if llr >= 0 else -MEAN_TABLE[min(-llr, 31)]


def soft_square(llr):
    return SQUARE_TABLE[min(abs(llr), 31)]


def soft_symbol(llr_re, llr_im):
    """Mean (I, Q) and variance of one LLR pair."""
    variance = min(VARIANCE_FULL, VARIANCE_BASE - soft_square(llr_re) - soft_square(llr_im))
    return (soft_mean(llr_re), soft_mean(llr_im), variance)


# ----------------------------------------------------------------------------
# LLR words
# ----------------------------------------------------------------------------

def pack_llr_word(llrs):
    """Pack (I, Q) of code 2i and (I, Q) of code 2i + 1 as dec_apr_data."""
    word = 0
    for index, value in enumerate(llrs):
        word |= (value & 0x3f) << (6 * index)
    return word


def unpack_llr_word(word):
    return [signed(word >> (6 * index), LLR_BITS) for index in range(4)]


def words_to_llrs(words):
    """LLR pairs [n][k] = (I, Q) of one set of 352 words."""
    llrs = [[None] * CODES for _ in range(PERIODS)]
    for n in range(PERIODS):
        for i in range(PERIOD_WORDS):
            fields = unpack_llr_word(words[n * PERIOD_WORDS + i])
            llrs[n][2 * i] = (fields[0], fields[1])
            llrs[n][2 * i + 1] = (fields[2], fields[3])
    return llrs


def llrs_to_words(llrs):
    words = []
    for n in range(PERIODS):
        for i in range(PERIOD_WORDS):
            words.append(pack_llr_word(llrs[n][2 * i] + llrs[n][2 * i + 1]))
    return words


# ----------------------------------------------------------------------------
# Cancellation and filter
# ----------------------------------------------------------------------------

def neighbour_states(apriori):
    """Mean and variance [n][j] of every symbol of the slot.

    apriori is None on the first pass (Batumira-JD Joint Detector,
    section 2.8), otherwise the 352 words of the set in use.
    """
    if apriori is None:
        return [[(0, 0, VARIANCE_FULL)] * CODES for _ in range(PERIODS)]
    llrs = words_to_llrs(apriori)
    return [[soft_symbol(*llrs[n][j]) for j in range(CODES)] for n in range(PERIODS)]


def cancel_term(r, u_re, u_im, v):
    """Product P and power term w of one neighbour (Batumira-JD Joint Detector, section 2.6)."""
    p_re = sat(rnd(r[0] * u_re - r[1] * u_im, CANCEL_SHIFT), CANCEL_BITS, "P")
    p_im = sat(rnd(r[0] * u_im + r[1] * u_re, CANCEL_SHIFT), CANCEL_BITS, "P")
    e = satu(rnd(r[0] * r[0] + r[1] * r[1], ENERGY_SHIFT), ENERGY_BITS, "e")
    w = satu(rnd(e * v, WEIGHT_SHIFT), WEIGHT_BITS, "w")
    return p_re, p_im, w


def cancel_symbol(blocks, mf, states, n, k):
    """Residual (I, Q), power and rkk of symbol (n, k) (Batumira-JD Joint Detector, section 2.6)."""
    acc_re, acc_im = mf[n][k]
    pwr = 0
    rkk = 0
    field = n // FIELD_PERIODS
    for t in range(TERMS):
        block = t // CODES
        j = t % CODES
        r = blocks[block][k][j]
        other = n + block - 1

        # own symbol, never cancelled
        if t == CODES + k:
            rkk = r[0]
            p_re, p_im, w = 0, 0, 0
        elif 0 <= other < PERIODS and other // FIELD_PERIODS == field:
            p_re, p_im, w = cancel_term(r, *states[other][j])
        else:
            p_re, p_im, w = cancel_term(r, 0, 0, 0)

        acc_re = sat(acc_re - p_re, RESIDUAL_BITS, "acc")
        acc_im = sat(acc_im - p_im, RESIDUAL_BITS, "acc")
        pwr = satu(pwr + w, POWER_BITS, "pwr")
    return acc_re, acc_im, pwr, rkk


def filter_symbol(acc_re, acc_im, pwr, rkk, noise):
    """Extrinsic LLR pair (Batumira-JD Joint Detector, section 2.7)."""
    r = max(rkk, 0)
    denominator = satu(pwr + rnd(noise * r, NOISE_SHIFT), DENOMINATOR_BITS, "D")
    quotient = QUOTIENT_ONE // max(denominator, 1)
    if tally is not None:
        tally.note("q", quotient > QUOTIENT_MAX)
    quotient = min(QUOTIENT_MAX, quotient)
    gain = satu(rnd(r * quotient, GAIN_SHIFT), GAIN_BITS, "g")
    return (sat(rnd(acc_re * gain, LLR_SHIFT), LLR_BITS, "llr"),
            sat(rnd(acc_im * gain, LLR_SHIFT), LLR_BITS, "llr"))


def run_pass(blocks, mf, noise, apriori=None):
    """One pass over a slot, giving its 352 extrinsic words in stream order.

    mf[n][k] is the (I, Q) MF symbol and apriori the a-priori set in use,
    or None on the first pass.
    """
    states = neighbour_states(apriori)
    llrs = [[None] * CODES for _ in range(PERIODS)]
    for n in range(PERIODS):
        for k in range(CODES):
            acc_re, acc_im, pwr, rkk = cancel_symbol(blocks, mf, states, n, k)
            llrs[n][k] = filter_symbol(acc_re, acc_im, pwr, rkk, noise)
    return llrs_to_words(llrs)


def run_slot(blocks, mf, noise, passes, apriori_sets):
    """Extrinsic sets of all passes (Batumira-JD Joint Detector, section 2.8).

    apriori_sets[s] is the set that the decoder returns after pass s + 1,
    so pass p > 1 uses apriori_sets[p - 2].
    """
    extrinsic = []
    for p in range(passes):
        apriori = None if p == 0 else apriori_sets[p - 1]
        extrinsic.append(run_pass(blocks, mf, noise, apriori))
    return extrinsic


# ----------------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------------

def pack_tap_words(taps):
    words = []
    for a in range(ANTENNAS):
        for k in range(CODES):
            for r in range(TAPS // 2):
                even = taps[a][k][2 * r]
                odd = taps[a][k][2 * r + 1]
                words.append((even[0] & 0xfff) | (even[1] & 0xfff) << 12
                             | (odd[0] & 0xfff) << 24 | (odd[1] & 0xfff) << 36)
    return words


def unpack_tap_words(words):
    taps = [[[None] * TAPS for _ in range(CODES)] for _ in range(ANTENNAS)]
    for x, word in enumerate(words):
        a, k, r = x // (CODES * 4), (x // 4) % CODES, x % 4
        taps[a][k][2 * r] = (signed(word, 12), signed(word >> 12, 12))
        taps[a][k][2 * r + 1] = (signed(word >> 24, 12), signed(word >> 36, 12))
    return taps


def pack_symbol_words(mf):
    return [(mf[n][k][0] & 0x3fff) | (mf[n][k][1] & 0x3fff) << 14
            for n in range(PERIODS) for k in range(CODES)]


def unpack_symbol_words(words):
    return [[(signed(words[n * CODES + k], 14), signed(words[n * CODES + k] >> 14, 14))
             for k in range(CODES)] for n in range(PERIODS)]


def codes_from_word(word):
    return [(word >> (4 * k)) & 0xf for k in range(CODES)]


def codes_to_word(codes):
    return sum(code << (4 * k) for k, code in enumerate(codes))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_case(folder):
    """Recompute corr.hex and extrinsic.hex of a case folder from its inputs."""
    config = read_hex(os.path.join(folder, "config.hex"))
    codes = codes_from_word(config[0])
    scramble, noise, passes = config[1], config[2], config[3]
    taps = unpack_tap_words(read_hex(os.path.join(folder, "taps.hex")))
    mf = unpack_symbol_words(read_hex(os.path.join(folder, "symbols.hex")))
    apriori = read_hex(os.path.join(folder, "apriori.hex"))
    apriori_sets = [apriori[s * SLOT_WORDS:(s + 1) * SLOT_WORDS] for s in range(MAX_PASSES)]

    blocks = build_blocks(taps, codes, scramble)
    macro_a, macro_b = bank_words(blocks)
    extrinsic = run_slot(blocks, mf, noise, passes, apriori_sets)
    filler = [0] * (SLOT_WORDS * (MAX_PASSES - passes))
    expected_ext = [word for words in extrinsic for word in words] + filler

    errors = 0
    if read_hex(os.path.join(folder, "corr.hex")) != macro_a + macro_b:
        print("%s: corr.hex differs from the model" % folder)
        errors += 1
    if read_hex(os.path.join(folder, "extrinsic.hex")) != expected_ext:
        print("%s: extrinsic.hex differs from the model" % folder)
        errors += 1
    return errors


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    checks = [
        # rounding, half up also below zero
        ("rnd(5, 1)",             rnd(5, 1),                         3),
        ("rnd(-5, 1)",            rnd(-5, 1),                        -2),
        ("rnd(-3, 1)",            rnd(-3, 1),                        -1),
        ("rnd(-2, 2)",            rnd(-2, 2),                        0),
        ("rnd(2, 2)",             rnd(2, 2),                         1),
        ("rnd(-6, 2)",            rnd(-6, 2),                        -1),
        ("rnd(-7, 2)",            rnd(-7, 2),                        -2),
        ("rnd(-50000, 10)",       rnd(-50000, 10),                   -49),

        # saturation edges
        ("sat(2047, 12)",         sat(2047, 12),                     2047),
        ("sat(2048, 12)",         sat(2048, 12),                     2047),
        ("sat(-2048, 12)",        sat(-2048, 12),                    -2048),
        ("sat(-2049, 12)",        sat(-2049, 12),                    -2048),
        ("sat(-33, 6)",           sat(-33, 6),                       -32),
        ("satu(-1, 14)",          satu(-1, 14),                      0),
        ("satu(16383, 14)",       satu(16383, 14),                   16383),
        ("satu(16384, 14)",       satu(16384, 14),                   16383),
        ("conj((5, -2048))",      conj((5, -2048)),                  (5, 2047)),
        ("conj((-3, 7))",         conj((-3, 7)),                     (-3, -7)),

        # spreading and chip product
        ("chips(1, 0)",           spreading_chips(1, 0),             [1, -1] * 8),
        ("chips(3, 0x0001)",      spreading_chips(3, 0x0001),        [-1, -1, -1, 1] + [1, -1, -1, 1] * 3),
        ("product",               product((1000, -500), (300, 700)), (-49, 830)),

        # cancellation terms
        ("term (100, -50)",       cancel_term((100, -50), 31, -31, 63),   (194, -581, 48)),
        ("term (2047, -2048)",    cancel_term((2047, -2048), 31, 31, 63), (8191, -4, 16127)),

        # filter
        ("filter(500, -3000)",    filter_symbol(500, -3000, 1000, 800, 256), (2, -11)),
        ("filter D = 256",        filter_symbol(100, 0, 0, 256, 16),         (6, 0)),
        ("filter rkk < 0",        filter_symbol(4000, 4000, 500, -5, 256),   (0, 0)),

        # mapper
        ("soft_symbol(0, 0)",     soft_symbol(0, 0),                 (0, 0, 63)),
        ("soft_symbol(31, -32)",  soft_symbol(31, -32),              (31, -31, 4)),
        ("soft_symbol(-5, 2)",    soft_symbol(-5, 2),                (-17, 8, 53)),
        ("llr word",              unpack_llr_word(pack_llr_word((-32, 31, -1, 0))), [-32, 31, -1, 0]),
    ]

    # tables against their formulas
    for llr in range(32):
        mean = math.floor(MEAN_SCALE * math.tanh(llr / MEAN_SOFTNESS) + 0.5)
        checks.append(("TM[%d]" % llr, MEAN_TABLE[llr], mean))
        checks.append(("TQ[%d]" % llr, SQUARE_TABLE[llr], rnd(mean * mean, SQUARE_SHIFT)))
    for llr in range(-31, 32):
        checks.append(("TM[%d] odd" % llr, soft_mean(-llr), -soft_mean(llr)))
        checks.append(("TQ[%d] even" % llr, soft_square(-llr), soft_square(llr)))
    checks.append(("TM[-32]", soft_mean(-32), -31))
    checks.append(("TQ[-32]", soft_square(-32), 30))

    failures = [(name, got, expected) for name, got, expected in checks if got != expected]
    for name, got, expected in failures:
        print("FAIL %-22s got %s, expected %s" % (name, got, expected))
    print("self-test: %d checks, %d failed" % (len(checks), len(failures)))
    return 1 if failures else 0


def main(arguments):
    if arguments == ["--self-test"]:
        return self_test()
    if len(arguments) >= 2 and arguments[0] == "--check":
        errors = sum(check_case(folder) for folder in arguments[1:])
        print("check: %d case(s), %d file(s) differ" % (len(arguments) - 1, errors))
        return 1 if errors else 0
    print("usage: jd_model.py --self-test | --check CASE_FOLDER ...")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
