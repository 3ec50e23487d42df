"""Exact IEEE 754 binary16 and binary32 encoding, decoding and rounding to nearest even."""

from dataclasses import dataclass
from fractions import Fraction


@dataclass(frozen=True)
class Format:
    name: str
    exponent_bits: int
    fraction_bits: int

    @property
    def bias(self):
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def emin(self):
        return 1 - self.bias

    @property
    def emax(self):
        return self.bias

    @property
    def width(self):
        return 1 + self.exponent_bits + self.fraction_bits

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    @property
    def magnitude_mask(self):
        return self.sign_bit - 1

    @property
    def infinity(self):
        return ((1 << self.exponent_bits) - 1) << self.fraction_bits

    @property
    def quiet_nan(self):
        return self.infinity | (1 << (self.fraction_bits - 1))

    @property
    def max_finite(self):
        return self.infinity - 1


FP16 = Format("binary16", 5, 10)
FP32 = Format("binary32", 8, 23)


def sign_of(bits, fmt):
    return (bits >> (fmt.width - 1)) & 1


def is_nan(bits, fmt):
    return (bits & fmt.magnitude_mask) > fmt.infinity


def is_infinite(bits, fmt):
    return (bits & fmt.magnitude_mask) == fmt.infinity


def is_finite(bits, fmt):
    return (bits & fmt.magnitude_mask) < fmt.infinity


def is_zero(bits, fmt):
    return (bits & fmt.magnitude_mask) == 0


def decode(bits, fmt):
    """Return (sign, mantissa, exponent) with value (-1)**sign * mantissa * 2**exponent."""
    if not is_finite(bits, fmt):
        raise ValueError(f"{fmt.name} 0x{bits:x} is not finite")
    sign = sign_of(bits, fmt)
    biased = (bits >> fmt.fraction_bits) & ((1 << fmt.exponent_bits) - 1)
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if biased == 0:
        return sign, fraction, fmt.emin - fmt.fraction_bits
    return sign, fraction | (1 << fmt.fraction_bits), biased - fmt.bias - fmt.fraction_bits


def to_fraction(bits, fmt):
    sign, mantissa, exponent = decode(bits, fmt)
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if sign else value


def _ratio(mantissa, exponent):
    if exponent >= 0:
        return mantissa << exponent, 1
    return mantissa, 1 << -exponent


def _floor_log2(numerator, denominator):
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    return exponent - 1 if below else exponent


def _divide_nearest_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def round_ratio(sign, numerator, denominator, fmt):
    """Round (-1)**sign * numerator / denominator once to fmt, to nearest even.

    Overflow gives infinity and small values go through the subnormal range to a
    zero of the same sign, as IEEE 754 prescribes.
    """
    if numerator < 0 or denominator <= 0:
        raise ValueError("numerator must be non-negative and denominator positive")
    sign_field = sign << (fmt.width - 1)
    if numerator == 0:
        return sign_field

    exponent = max(_floor_log2(numerator, denominator), fmt.emin)
    quantum = exponent - fmt.fraction_bits
    if quantum <= 0:
        significand = _divide_nearest_even(numerator << -quantum, denominator)
    else:
        significand = _divide_nearest_even(numerator, denominator << quantum)
    if significand == 1 << (fmt.fraction_bits + 1):
        significand >>= 1
        exponent += 1

    if significand < (1 << fmt.fraction_bits):
        return sign_field | significand
    if exponent > fmt.emax:
        return sign_field | fmt.infinity
    biased = exponent + fmt.bias
    fraction = significand - (1 << fmt.fraction_bits)
    return sign_field | (biased << fmt.fraction_bits) | fraction


def round_value(sign, mantissa, exponent, fmt):
    numerator, denominator = _ratio(mantissa, exponent)
    return round_ratio(sign, numerator, denominator, fmt)


def round_fraction(value, fmt, negative_zero=False):
    value = Fraction(value)
    sign = 1 if value < 0 or (value == 0 and negative_zero) else 0
    return round_ratio(sign, abs(value.numerator), value.denominator, fmt)


def multiply(a_bits, a_fmt, b_bits, b_fmt, result_fmt):
    """Exact product of two finite numbers, rounded once to result_fmt."""
    a_sign, a_mantissa, a_exponent = decode(a_bits, a_fmt)
    b_sign, b_mantissa, b_exponent = decode(b_bits, b_fmt)
    return round_value(a_sign ^ b_sign, a_mantissa * b_mantissa, a_exponent + b_exponent, result_fmt)


def round_to_integer(bits, fmt):
    """Nearest integer to a finite number, ties to even."""
    sign, mantissa, exponent = decode(bits, fmt)
    numerator, denominator = _ratio(mantissa, exponent)
    magnitude = _divide_nearest_even(numerator, denominator)
    return -magnitude if sign else magnitude
