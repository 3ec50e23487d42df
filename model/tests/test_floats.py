import random
import warnings
from fractions import Fraction

import numpy as np
import pytest

from floats import (
    FP16,
    FP32,
    decode,
    is_finite,
    multiply,
    round_fraction,
    round_to_integer,
    round_value,
    to_fraction,
)


def numpy_round(value, dtype):
    """Round a float64 once to dtype. NumPy converts float64 to float16 directly, not through float32."""
    with warnings.catch_warnings():
        warnings.simplefilter("ignore", RuntimeWarning)
        rounded = np.array(value, dtype=np.float64).astype(dtype)
    return int(rounded.view(np.uint16 if dtype == np.float16 else np.uint32))


@pytest.mark.parametrize("fmt", [FP16, FP32])
def test_every_finite_fp16_decodes_and_encodes_back(fmt):
    step = 1 if fmt is FP16 else 65537
    for bits in range(0, fmt.infinity, step):
        for sign in (0, fmt.sign_bit):
            value = bits | sign
            assert round_value(*decode(value, fmt), fmt) == value


@pytest.mark.parametrize(
    "value, expected",
    [
        (Fraction(1), 0x3C00),
        (Fraction(65504), 0x7BFF),
        (Fraction(65519), 0x7BFF),
        (Fraction(65520), 0x7C00),
        (Fraction(-65520), 0xFC00),
        (Fraction(1, 2**24), 0x0001),
        (Fraction(1, 2**25), 0x0000),
        (Fraction(3, 2**26), 0x0001),
        (Fraction(-1, 2**25), 0x8000),
        (Fraction(-1, 2**26), 0x8000),
        (Fraction(1023, 2**24), 0x03FF),
        (Fraction(2047, 2**25), 0x0400),
        (1 + Fraction(1, 2**11), 0x3C00),
        (1 + Fraction(3, 2**11), 0x3C02),
        (1 + Fraction(1, 2**11) + Fraction(1, 2**40), 0x3C01),
    ],
)
def test_fp16_rounding_points(value, expected):
    assert round_fraction(value, FP16) == expected


def test_rounding_of_zero_keeps_the_sign():
    assert round_fraction(0, FP16) == 0x0000
    assert round_fraction(0, FP16, negative_zero=True) == 0x8000


def test_one_over_127_constant():
    assert round_fraction(Fraction(1, 127), FP32) == 0x3C010204


def test_products_match_numpy():
    rng = random.Random(11)
    for _ in range(20000):
        a = rng.randrange(0, 0x10000)
        b = rng.randrange(0, 0x100000000)
        if not (is_finite(a, FP16) and is_finite(b, FP32)):
            continue
        exact = float(to_fraction(a, FP16)) * float(to_fraction(b, FP32))
        assert multiply(a, FP16, b, FP32, FP32) & 0x7FFFFFFF == numpy_round(abs(exact), np.float32)
        assert multiply(a, FP16, b, FP32, FP16) & 0x7FFF == numpy_round(abs(exact), np.float16)


@pytest.mark.parametrize(
    "value, expected",
    [(0.5, 0), (1.5, 2), (2.5, 2), (3.5, 4), (-0.5, 0), (-1.5, -2), (-2.5, -2), (126.5, 126), (2.4999, 2), (-2.5001, -3)],
)
def test_integer_rounding_ties_to_even(value, expected):
    bits = round_fraction(Fraction(value), FP32)
    assert round_to_integer(bits, FP32) == expected
