#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Testbench case generator for the joint detector
# ============================================================================

import math
import os
import random
import sys
from collections import namedtuple

# Keep the model folder free of bytecode caches.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jd_model as jd

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------------------
# Data shape
# ----------------------------------------------------------------------------

TAP_RMS          = 300      # LSB per component, mean over the taps
TAP_DECAY        = 0.75     # amplitude ratio of successive taps
SYMBOL_LEVEL     = 32       # transmitted I and Q
MF_SHIFT         = 3        # y = R x / 8
MF_NOISE_RMS     = 400      # LSB per component of y
APRIORI_STEP     = 4        # decoder bias per finished pass
OWN_LLR_LOW      = 28
OWN_LLR_HIGH     = 31
SAT_TAP_LOW      = 1792
SAT_MF_LOW       = 7168
SAT_LLRS         = (-32, 31)
ROUND_OFFSETS    = (1, 2)   # LSB below the half point of the LLR rounding
ROUND_LLR_LOW    = -32
ROUND_LLR_HIGH   = 30

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

CODES_IDENTITY   = list(range(16))
CODES_B          = [5, 12, 0, 9, 3, 14, 7, 10, 1, 15, 6, 2, 11, 8, 13, 4]
CODES_C          = [10, 3, 15, 6, 0, 13, 8, 1, 12, 5, 2, 9, 14, 7, 4, 11]

Case = namedtuple("Case", "name kind codes scramble noise passes seed")

CASES = [
    #    name   kind        codes           scramble  noise  passes  seed
    Case("wl0", "workload", CODES_IDENTITY, 0xa5c3,   0x100, 3,      1100),
    Case("wl1", "workload", CODES_B,        0x3c5a,   0x0c0, 3,      1101),
    Case("wl2", "workload", CODES_B,        0x3c5a,   0x0c0, 3,      1102),
    Case("wl3", "workload", CODES_C,        0x0ff0,   0x140, 2,      1103),
    Case("own", "own",      CODES_IDENTITY, 0xa5c3,   0x100, 2,      1200),
    Case("sat", "sat",      CODES_IDENTITY, 0xa5c3,   0x100, 2,      1300),
    Case("p1",  "workload", CODES_IDENTITY, 0x0000,   0x100, 1,      1400),
    Case("p8",  "workload", CODES_IDENTITY, 0xa5c3,   0x100, 8,      1500),
    Case("rnd", "rnd",      CODES_IDENTITY, 0xa5c3,   0x150, 1,      1600),
]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def gauss_int(rng, rms):
    return int(math.floor(rng.gauss(0.0, rms) + 0.5))


def random_taps(rng):
    profile = [TAP_DECAY ** p for p in range(jd.TAPS)]
    scale = TAP_RMS / math.sqrt(sum(s * s for s in profile) / jd.TAPS)
    taps = []
    for a in range(jd.ANTENNAS):
        per_code = []
        for k in range(jd.CODES):
            row = [(jd.sat(gauss_int(rng, scale * s), jd.TAP_BITS),
                    jd.sat(gauss_int(rng, scale * s), jd.TAP_BITS)) for s in profile]
            row.sort(key=lambda tap: -(tap[0] * tap[0] + tap[1] * tap[1]))
            per_code.append(row)
        taps.append(per_code)
    return taps


def full_scale(rng, low, bits):
    top = 1 << (bits - 1)
    value = rng.randint(low, top)
    return -value if rng.random() < 0.5 else min(value, top - 1)


def saturating_taps(rng):
    return [[[(full_scale(rng, SAT_TAP_LOW, jd.TAP_BITS), full_scale(rng, SAT_TAP_LOW, jd.TAP_BITS))
              for _ in range(jd.TAPS)] for _ in range(jd.CODES)] for _ in range(jd.ANTENNAS)]


def random_symbols(rng):
    return [[(rng.choice((-1, 1)) * SYMBOL_LEVEL, rng.choice((-1, 1)) * SYMBOL_LEVEL)
             for _ in range(jd.CODES)] for _ in range(jd.PERIODS)]


def matched_filter(blocks, symbols, rng):
    """MF symbols of the transmitted symbols through the slot's own blocks."""
    mf = []
    for n in range(jd.PERIODS):
        row = []
        field = n // jd.FIELD_PERIODS
        for k in range(jd.CODES):
            sum_re = 0
            sum_im = 0
            for t in range(jd.TERMS):
                block = t // jd.CODES
                j = t % jd.CODES
                other = n + block - 1
                if not (0 <= other < jd.PERIODS and other // jd.FIELD_PERIODS == field):
                    continue
                r = blocks[block][k][j]
                x = symbols[other][j]
                sum_re += r[0] * x[0] - r[1] * x[1]
                sum_im += r[0] * x[1] + r[1] * x[0]
            row.append((jd.sat(jd.rnd(sum_re, MF_SHIFT) + gauss_int(rng, MF_NOISE_RMS), jd.MF_BITS, "y"),
                        jd.sat(jd.rnd(sum_im, MF_SHIFT) + gauss_int(rng, MF_NOISE_RMS), jd.MF_BITS, "y")))
        mf.append(row)
    return mf


def saturating_mf(rng):
    return [[(full_scale(rng, SAT_MF_LOW, jd.MF_BITS), full_scale(rng, SAT_MF_LOW, jd.MF_BITS))
             for _ in range(jd.CODES)] for _ in range(jd.PERIODS)]

# ----------------------------------------------------------------------------
# Rounding point of the LLR
# ----------------------------------------------------------------------------

def llr_gain(pwr, rkk, noise):
    """Gain g of one symbol (Batumira-JD Joint Detector, section 2.7)."""
    r = max(rkk, 0)
    denominator = jd.satu(pwr + jd.rnd(noise * r, jd.NOISE_SHIFT), jd.DENOMINATOR_BITS)
    quotient = min(jd.QUOTIENT_MAX, jd.QUOTIENT_ONE // max(denominator, 1))
    return jd.satu(jd.rnd(r * quotient, jd.GAIN_SHIFT), jd.GAIN_BITS)


def below_rounding_point(gain):
    """Residuals whose product with gain lies just below the LLR's half point."""
    half = 1 << (jd.LLR_SHIFT - 1)
    low_mask = (1 << jd.LLR_SHIFT) - 1
    top = 1 << (jd.RESIDUAL_BITS - 1)
    values = []
    for acc in range(-top, top):
        product = acc * gain
        llr = jd.rnd(product, jd.LLR_SHIFT)

        # An LLR of 31 would hide a result one too high behind the saturation
        if half - (product & low_mask) in ROUND_OFFSETS and ROUND_LLR_LOW <= llr <= ROUND_LLR_HIGH:
            values.append(acc)
    return values


def rounding_mf(blocks, mf, noise):
    """MF symbols moved next to the LLR's rounding point wherever the gain allows it.

    On the first pass every mean is zero, so the residual is the MF symbol
    itself and the power does not depend on it.
    """
    states = jd.neighbour_states(None)
    choices = {}
    moved = []
    for n in range(jd.PERIODS):
        row = []
        for k in range(jd.CODES):
            _, _, pwr, rkk = jd.cancel_symbol(blocks, mf, states, n, k)
            gain = llr_gain(pwr, rkk, noise)
            if gain not in choices:
                choices[gain] = below_rounding_point(gain)
            values = choices[gain]
            if values:
                row.append((values[(n + k) % len(values)], values[(n + k + 1) % len(values)]))
            else:
                row.append(mf[n][k])
        moved.append(row)
    return moved

# ----------------------------------------------------------------------------
# Decoder replies
# ----------------------------------------------------------------------------

def sign(value):
    return 1 if value > 0 else -1


def biased_set(extrinsic, symbols, finished):
    """A-priori set that leans toward the transmitted symbols after pass finished."""
    bias = APRIORI_STEP * finished
    llrs = jd.words_to_llrs(extrinsic)
    return jd.llrs_to_words(
        [[(jd.sat(llrs[n][k][0] + sign(symbols[n][k][0]) * bias, jd.LLR_BITS),
           jd.sat(llrs[n][k][1] + sign(symbols[n][k][1]) * bias, jd.LLR_BITS))
          for k in range(jd.CODES)] for n in range(jd.PERIODS)])


def wrong_set(symbols, rng):
    return jd.llrs_to_words(
        [[(-sign(symbols[n][k][0]) * rng.randint(OWN_LLR_LOW, OWN_LLR_HIGH),
           -sign(symbols[n][k][1]) * rng.randint(OWN_LLR_LOW, OWN_LLR_HIGH))
          for k in range(jd.CODES)] for n in range(jd.PERIODS)])


def saturating_set(rng):
    return jd.llrs_to_words(
        [[(rng.choice(SAT_LLRS), rng.choice(SAT_LLRS)) for _ in range(jd.CODES)]
         for _ in range(jd.PERIODS)])

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def make_case(case):
    rng = random.Random(case.seed)

    if case.kind == "sat":
        taps = saturating_taps(rng)
        symbols = None
    else:
        taps = random_taps(rng)
        symbols = random_symbols(rng)

    blocks = jd.build_blocks(taps, case.codes, case.scramble)
    mf = saturating_mf(rng) if case.kind == "sat" else matched_filter(blocks, symbols, rng)
    if case.kind == "rnd":
        mf = rounding_mf(blocks, mf, case.noise)

    # passes and decoder replies
    apriori_sets = []
    extrinsic_sets = []
    for p in range(case.passes):
        apriori = apriori_sets[p - 1] if p else None
        extrinsic = jd.run_pass(blocks, mf, case.noise, apriori)
        extrinsic_sets.append(extrinsic)
        if case.kind == "sat":
            apriori_sets.append(saturating_set(rng))
        elif case.kind == "own" and p == 0:
            apriori_sets.append(wrong_set(symbols, rng))
        else:
            apriori_sets.append(biased_set(extrinsic, symbols, p + 1))

    filler = [[0] * jd.SLOT_WORDS] * (jd.MAX_PASSES - case.passes)
    macro_a, macro_b = jd.bank_words(blocks)
    return {
        "config": [jd.codes_to_word(case.codes), case.scramble, case.noise, case.passes],
        "taps": jd.pack_tap_words(taps),
        "symbols": jd.pack_symbol_words(mf),
        "apriori": [word for words in apriori_sets + filler for word in words],
        "extrinsic": [word for words in extrinsic_sets + filler for word in words],
        "corr": macro_a + macro_b,
        "transmitted": symbols,
        "extrinsic_sets": extrinsic_sets,
    }


FILES = (
    # file              key          digits
    ("config.hex",      "config",    (16, 4, 3, 1)),
    ("taps.hex",        "taps",      12),
    ("symbols.hex",     "symbols",   7),
    ("apriori.hex",     "apriori",   6),
    ("extrinsic.hex",   "extrinsic", 6),
    ("corr.hex",        "corr",      16),
)


def write_case(folder, data):
    os.makedirs(folder, exist_ok=True)
    for name, key, digits in FILES:
        path = os.path.join(folder, name)
        if isinstance(digits, tuple):
            with open(path, "w") as handle:
                for value, width in zip(data[key], digits):
                    handle.write("%0*x\n" % (width, value))
        else:
            jd.write_hex(path, data[key], digits)


def main():
    for case in CASES:
        write_case(os.path.join(CASE_ROOT, case.name), make_case(case))
        print("%-4s %d pass(es) written" % (case.name, case.passes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
