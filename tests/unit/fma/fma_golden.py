"""Exact FP32 fused multiply-add of the segment mapper."""

from fractions import Fraction

POSITIVE_INFINITY = 0x7F800000


def decode(bits):
    """Value of an FP32 word with zero exponents read as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    if exponent == 255:
        raise ValueError(f"exponent 255 is outside the operand range: {bits:08x}")
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def round_exact(value):
    """Round an exact rational to FP32, giving the word and a few flags."""
    details = {"tie": False, "flushed": False, "overflow": False, "inexact": False}
    if value == 0:
        return 0, details
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # Find e with 2^e <= magnitude < 2^(e+1)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)

    # Scale to [2^23, 2^24) and round to nearest even
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    details["inexact"] = remainder != 0
    if remainder == Fraction(1, 2):
        details["tie"] = True
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # Flush on the rounded exponent, so a sum that rounds up to 2^-126 stays normal
    biased = exponent + 127
    if biased >= 255:
        details["overflow"] = True
        return (sign << 31) | POSITIVE_INFINITY, details
    if biased <= 0:
        details["flushed"] = True
        return sign << 31, details
    return (sign << 31) | (biased << 23) | (significand - (1 << 23)), details


def is_infinite(bits):
    return (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF == 0


def fma(a, b, c):
    """RNE(a*b + c) of three FP32 words."""
    word, _ = fma_details(a, b, c)
    return word


def fma_details(a, b, c):
    product = decode(a) * decode(b)

    # Pass an infinite addend, decode having refused infinite factors
    if is_infinite(c):
        return c, {"tie": False, "flushed": False, "overflow": False, "inexact": False}
    return round_exact(product + decode(c))


def exponent_difference(a, b, c):
    """d = E_xy - E_z with E_xy = ea + eb - 127, or None when an operand is zero."""
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    ec = (c >> 23) & 0xFF
    if ea == 0 or eb == 0 or ec == 0:
        return None
    return ea + eb - 127 - ec
