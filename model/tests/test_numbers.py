import random
import warnings
from fractions import Fraction

import numpy as np
import pytest

from floats import FP16, FP32, multiply, round_fraction, to_fraction
from mxu import (
    CHANNELS,
    NAN_RESULT,
    ONE_OVER_127,
    Bank,
    quantize,
    reciprocal,
    run_token,
    scale_result,
)

POSITIVE_FP16 = range(0x0001, 0x7C00)


def fp16(value):
    return round_fraction(Fraction(value), FP16)


def nearest_even_check(bits, exact, fmt):
    """Independent check that bits is the positive fmt value nearest to exact, ties to even."""
    value = to_fraction(bits, fmt)
    below = to_fraction(bits - 1, fmt)
    above = to_fraction(bits + 1, fmt)
    error = abs(value - exact)
    assert error <= abs(below - exact)
    assert error <= abs(above - exact)
    if error == abs(below - exact) or error == abs(above - exact):
        assert bits % 2 == 0


# Reciprocal

def test_reciprocal_is_correctly_rounded_for_every_positive_fp16():
    for amax in POSITIVE_FP16:
        nearest_even_check(reciprocal(amax), Fraction(127) / to_fraction(amax, FP16), FP32)


def test_reciprocal_of_zero_is_zero():
    assert reciprocal(0x0000) == 0


@pytest.mark.parametrize("amax, r", [(0x57F0, 0x3F800000), (0x0001, 0x4EFE0000), (0x3C00, 0x42FE0000)])
def test_reciprocal_exact_values(amax, r):
    assert reciprocal(amax) == r


# Quantizer

def test_quantized_product_stays_below_127_5_for_every_amax():
    for amax in POSITIVE_FP16:
        product = to_fraction(multiply(amax, FP16, reciprocal(amax), FP32, FP32), FP32)
        assert product < Fraction(255, 2)


@pytest.mark.parametrize("amax", [0x0001, 0x0155, 0x03FF, 0x0400, 0x2E66, 0x3C00, 0x3C01, 0x4CF6, 0x57F0, 0x61F4, 0x7BFE, 0x7BFF])
def test_clamp_never_acts_for_any_element_up_to_amax(amax):
    r = reciprocal(amax)
    largest = max(to_fraction(multiply(x, FP16, r, FP32, FP32), FP32) for x in range(0, amax + 1))
    assert largest < Fraction(255, 2)
    assert quantize(amax, r) == 127
    assert quantize(amax | 0x8000, r) == -127


@pytest.mark.parametrize(
    "x, q",
    [(0.5, 0), (1.5, 2), (2.5, 2), (3.5, 4), (-0.5, 0), (-2.5, -2), (-3.5, -4), (125.5, 126), (126.5, 126), (-126.5, -126)],
)
def test_quantizer_exact_ties(x, q):
    assert quantize(fp16(x), reciprocal(fp16(127.0))) == q


@pytest.mark.parametrize("x, q", [(3.0, 0), (9.0, 2), (15.0, 2), (21.0, 4), (-9.0, -2)])
def test_quantizer_ties_made_by_fp32_rounding(x, q):
    # With amax = 762, r = RN32(1/6) is inexact, and x * r lands exactly on k + 0.5 only after rounding.
    r = reciprocal(fp16(762.0))
    exact = to_fraction(fp16(x), FP16) * to_fraction(r, FP32)
    assert exact.denominator != 2
    assert quantize(fp16(x), r) == q


def test_quantizer_zero_and_subnormal_inputs():
    r = reciprocal(0x0001)
    assert quantize(0x0000, r) == 0
    assert quantize(0x8000, r) == 0
    assert quantize(0x0001, r) == 127
    assert quantize(0x8001, r) == -127
    assert quantize(0x3C00, 0) == 0


def test_quantizer_matches_numpy():
    rng = random.Random(21)
    for _ in range(5000):
        amax = rng.randrange(0x0001, 0x7C00)
        r = reciprocal(amax)
        x = rng.randrange(0, amax + 1) | (rng.randrange(2) << 15)
        product = np.float32(float(to_fraction(x, FP16)) * float(to_fraction(r, FP32)))
        assert quantize(x, r) == int(np.rint(product))


# Rescaler

def test_zero_accumulator_takes_the_sign_of_the_scale():
    positive = round_fraction(Fraction(3, 7), FP32)
    negative = round_fraction(Fraction(-3, 7), FP32)
    assert scale_result(0, positive) == 0x0000
    assert scale_result(0, negative) == 0x8000
    assert scale_result(0, 0x80000000) == 0x8000
    assert scale_result(-5, 0x80000000) == 0x0000
    assert scale_result(5, 0x00000000) == 0x0000


def test_rescale_overflow_and_gradual_underflow():
    one = 0x3F800000
    assert scale_result(65504, one) == 0x7BFF
    assert scale_result(65520, one) == 0x7C00
    assert scale_result(-70000, one) == 0xFC00
    tiny = round_fraction(Fraction(1, 2**25), FP32)
    assert scale_result(1, tiny) == 0x0000
    assert scale_result(-1, tiny) == 0x8000
    assert scale_result(3, tiny) == 0x0002
    assert scale_result(1023 * 2, tiny) == 0x03FF


# Token rules

def numpy_token(elements, bank):
    """Second implementation of a finite, non-zero token through NumPy's float32 and float16 rounding."""
    amax = max(e & 0x7FFF for e in elements)
    r = np.float64(np.float32(float(to_fraction(reciprocal(amax), FP32))))
    x = np.array([float(to_fraction(e, FP16)) for e in elements])
    q = np.rint((x * r).astype(np.float32)).astype(np.int64)
    scale_a = np.float32(float(to_fraction(amax, FP16)) * float(to_fraction(ONE_OVER_127, FP32)))
    results = []
    for channel in range(CHANNELS):
        if bank.scales[channel] & 0x7FFF >= 0x7C00:
            results.append(NAN_RESULT)
            continue
        acc = int(np.dot(q, np.array(bank.weights[channel][: len(elements)], dtype=np.int64)))
        weight_scale = float(to_fraction(bank.scales[channel], FP16)) if bank.scales[channel] != 0x8000 else -0.0
        scale = np.float32(np.float64(scale_a) * weight_scale)
        with warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            results.append(int(np.array(float(acc) * np.float64(scale)).astype(np.float16).view(np.uint16)))
    return results


def make_bank(rng, scales):
    bank = Bank()
    bank.weights = [[rng.randrange(-8, 8) for _ in range(1024)] for _ in range(CHANNELS)]
    bank.scales = scales
    return bank


FINITE_SCALES = [0x3C00, 0xB800, 0x0000, 0x8000, 0x0001, 0x83FF, 0x7BFF, 0xC500]

SCALE_KINDS = {
    "finite": FINITE_SCALES,
    "nan": [0x7E00] + FINITE_SCALES[1:],
    "plus_infinity": FINITE_SCALES[:3] + [0x7C00] + FINITE_SCALES[4:],
    "minus_infinity": FINITE_SCALES[:7] + [0xFC00],
}


def token_of_kind(kind, rng):
    length = 256
    ordinary = [fp16(rng.uniform(-3.0, 3.0)) for _ in range(length)]
    if kind == "ordinary":
        return ordinary
    if kind == "zero":
        return [rng.choice([0x0000, 0x8000]) for _ in range(length)]
    special = {"plus_infinity": 0x7C00, "minus_infinity": 0xFC00, "nan": 0x7E01}
    if kind in special:
        ordinary[rng.randrange(length)] = special[kind]
        return ordinary
    if kind == "zero_and_nan":
        elements = [0x0000] * length
        elements[length - 1] = 0xFE00
        return elements
    raise ValueError(kind)


@pytest.mark.parametrize("scale_kind", sorted(SCALE_KINDS))
@pytest.mark.parametrize("token_kind", ["ordinary", "zero", "plus_infinity", "minus_infinity", "nan", "zero_and_nan"])
def test_special_cases_and_their_pairs(token_kind, scale_kind):
    rng = random.Random(f"{token_kind}/{scale_kind}")
    bank = make_bank(rng, SCALE_KINDS[scale_kind])
    elements = token_of_kind(token_kind, rng)
    outcome = run_token(elements, bank)
    nonfinite_scale = scale_kind != "finite"

    assert outcome.nonfinite_scale == nonfinite_scale
    if token_kind not in ("ordinary", "zero"):
        assert outcome.results == [NAN_RESULT] * CHANNELS
        assert outcome.sets_nonfinite
    elif token_kind == "zero":
        assert outcome.results == [0x0000] * CHANNELS
        assert outcome.r == 0
        assert outcome.sets_nonfinite == nonfinite_scale
    else:
        assert outcome.results == numpy_token(elements, bank)
        assert outcome.sets_nonfinite == nonfinite_scale


def test_random_tokens_match_numpy():
    rng = random.Random(31)
    for _ in range(12):
        scales = [fp16(rng.uniform(-4.0, 4.0)) for _ in range(CHANNELS)]
        bank = make_bank(rng, scales)
        length = 16 * rng.randrange(16, 65)
        top = 2.0 ** rng.randrange(-20, 15)
        elements = [fp16(max(-65504.0, min(65504.0, rng.gauss(0.0, top)))) for _ in range(length)]
        if max(e & 0x7FFF for e in elements) == 0:
            continue
        assert run_token(elements, bank).results == numpy_token(elements, bank)


def test_accumulator_worst_case_fits_24_bits():
    bank = Bank()
    bank.weights = [[-8] * 1024 for _ in range(CHANNELS)]
    bank.scales = [0x3C00] * CHANNELS
    outcome = run_token([fp16(-65504.0)] * 1024, bank)
    assert outcome.accumulators == [127 * 8 * 1024] * CHANNELS
    assert max(outcome.accumulators) < 2**23


def test_token_that_reads_unwritten_weights_is_refused():
    with pytest.raises(ValueError):
        run_token([0x3C00] * 256, Bank())
