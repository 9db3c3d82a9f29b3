#!/usr/bin/env python3
"""Hand-worked cases for model/fp32.py (python3 tests/cases/test_fp32.py, or under pytest)."""

import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fp32  # noqa: E402

ONE = 0x3F800000
TWO = 0x40000000
MINUS_ONE = 0xBF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE_MINUS_ULP = 0x3F7FFFFF


def exact(mantissa, power, sign=0):
    """Pattern of (-1)^sign * mantissa * 2^power, which must be a normal binary32."""
    width = mantissa.bit_length()
    assert 0 < width <= 24
    fraction = mantissa << (24 - width)
    biased = power - (24 - width) + 150
    assert 1 <= biased <= 254
    return (sign << 31) | (biased << 23) | (fraction & 0x7FFFFF)


def check(got, expected, label):
    assert got == expected, f"{label}: got {got:08x}, expected {expected:08x}"


def test_exact_patterns():
    check(exact(1, 0), ONE, "1.0")
    check(exact(1, -126), MIN_NORMAL, "2^-126")
    check(exact((1 << 24) - 1, 104), MAX_NORMAL, "max normal")


def test_ties_to_even():
    # 1 + 2^-24 is halfway between 1 and 1 + 2^-23 and goes to the even 1
    check(fp32.fma(ONE, ONE, exact(1, -24)), ONE, "tie down")
    # 1 + 3 * 2^-24 is halfway between 1 + 2^-23 and 1 + 2^-22 and goes up
    check(fp32.add(exact((1 << 23) + 1, -23), exact(1, -24)), exact((1 << 22) + 1, -22), "tie up")
    # just above the tie, the sticky part decides
    check(fp32.fma(ONE, ONE, exact((1 << 23) + 1, -47)), exact((1 << 23) + 1, -23), "above tie")
    # a negative tie rounds the magnitude the same way
    check(fp32.fma(ONE, MINUS_ONE, exact(1, -24, sign=1)), MINUS_ONE, "negative tie")


def test_single_rounding():
    # (1 + 2^-12)(1 - 2^-12) - 1 = -2^-24 exactly; a separate multiply would give -0
    a = exact((1 << 12) + 1, -12)
    b = exact((1 << 12) - 1, -12)
    check(fp32.fma(a, b, MINUS_ONE), exact(1, -24, sign=1), "fused product")
    check(fp32.fma(a, b, ONE, negate_addend=True), exact(1, -24, sign=1), "negated addend")
    check(fp32.fma(a, b, ONE, negate_product=True), exact(1, -24), "negated product")


def test_flush_after_rounding():
    # (2^25 - 1) * 2^-151 = (1 - 2^-25) * 2^-126 rounds to 2^-126 (odd 2^24 - 1 goes up)
    a = exact(31 * 601, -75)
    b = exact(1801, -76)
    check(fp32.fma(a, b, POS_ZERO), MIN_NORMAL, "rounds up to 2^-126")
    check(fp32.fma(a, b, POS_ZERO, negate_product=True), MIN_NORMAL | 0x80000000, "negative")
    # 2^-126 * (1 - 2^-24) is exact in 24 bits but below 2^-126, so it flushes
    check(fp32.fma(MIN_NORMAL, ONE_MINUS_ULP, POS_ZERO), POS_ZERO, "flush positive")
    check(fp32.fma(MIN_NORMAL, ONE_MINUS_ULP, POS_ZERO, negate_product=True), NEG_ZERO, "flush negative")
    # 2^-125 - (2^-126 + 2^-149) = 2^-126 - 2^-149 flushes too
    check(fp32.add(exact(1, -125), MIN_NORMAL | 0x80000001), POS_ZERO, "flush after cancellation")
    check(fp32.add(exact(1, -125), MIN_NORMAL | 0x80000000), MIN_NORMAL, "2^-126 stays")


def test_signed_zeros():
    check(fp32.fma(NEG_ZERO, ONE, NEG_ZERO), NEG_ZERO, "-0 + -0")
    check(fp32.fma(POS_ZERO, ONE, NEG_ZERO), POS_ZERO, "+0 + -0")
    check(fp32.fma(POS_ZERO, ONE, POS_ZERO, negate_product=True, negate_addend=True), NEG_ZERO,
          "negated zeros")
    check(fp32.fma(ONE, ONE, MINUS_ONE), POS_ZERO, "exact cancellation")
    check(fp32.fma(MINUS_ONE, ONE, ONE), POS_ZERO, "exact cancellation, negative product")
    check(fp32.multiply(NEG_ZERO, ONE), NEG_ZERO, "multiply keeps -0")
    # subnormal operands are zeros of their sign
    check(fp32.fma(0x80000001, ONE, NEG_ZERO), NEG_ZERO, "negative subnormal")
    check(fp32.fma(0x00000001, ONE, NEG_ZERO), POS_ZERO, "positive subnormal")
    check(fp32.fma(0x007FFFFF, 0x7F000000, ONE), ONE, "subnormal times huge")


def test_infinities_and_nans():
    check(fp32.fma(POS_INF, ONE, NEG_INF), QNAN, "Inf - Inf")
    check(fp32.fma(POS_INF, ONE, POS_INF, negate_addend=True), QNAN, "Inf - Inf by flag")
    check(fp32.fma(POS_INF, ONE, POS_INF), POS_INF, "Inf + Inf")
    check(fp32.fma(POS_INF, POS_ZERO, ONE), QNAN, "Inf * 0")
    check(fp32.fma(POS_INF, 0x00000005, ONE), QNAN, "Inf * subnormal")
    check(fp32.fma(ONE, ONE, NEG_INF), NEG_INF, "finite + -Inf")
    check(fp32.fma(POS_INF, MINUS_ONE, ONE), NEG_INF, "Inf product sign")
    check(fp32.fma(0xFFC12345, ONE, ONE), QNAN, "negative NaN")
    check(fp32.fma(ONE, 0x7F800001, ONE), QNAN, "signalling NaN")
    check(fp32.fma(POS_INF, POS_ZERO, 0x7FC00001), QNAN, "NaN addend")


def test_overflow():
    check(fp32.fma(MAX_NORMAL, TWO, POS_ZERO), POS_INF, "2 * max")
    check(fp32.fma(MAX_NORMAL, TWO, POS_ZERO, negate_product=True), NEG_INF, "-2 * max")
    # max + half an ulp is a tie to the even 2^128, which is an infinity
    check(fp32.add(MAX_NORMAL, exact(1, 103)), POS_INF, "tie to 2^128")
    check(fp32.add(MAX_NORMAL, exact(1, 102)), MAX_NORMAL, "below the tie")


def test_compare():
    assert not fp32.less(NEG_ZERO, POS_ZERO)
    assert not fp32.less(POS_ZERO, NEG_ZERO)
    assert not fp32.less(0x80000001, POS_ZERO)
    assert not fp32.less(QNAN, ONE)
    assert not fp32.less(ONE, QNAN)
    assert not fp32.less(ONE, ONE)
    assert fp32.less(MINUS_ONE, ONE)
    assert fp32.less(exact(1, 1, sign=1), MINUS_ONE)
    assert fp32.less(NEG_INF, MAX_NORMAL | 0x80000000)
    assert fp32.less(MAX_NORMAL, POS_INF)
    assert fp32.less(NEG_ZERO, MIN_NORMAL)


def test_select():
    check(fp32.select_value(True, ONE, TWO), ONE, "flag set")
    check(fp32.select_value(False, ONE, TWO), TWO, "flag clear")
    check(fp32.select_value(True, ONE, TWO, negate_a=True), MINUS_ONE, "negate a")
    check(fp32.select_value(False, ONE, TWO, negate_a=True), TWO, "negate a unused")
    check(fp32.select_value(False, ONE, 0xFFC12345), QNAN, "NaN canonical")
    check(fp32.select_value(True, 0x7F800001, ONE, negate_a=True), QNAN, "negated NaN")
    check(fp32.select_value(False, ONE, 0x80000003), NEG_ZERO, "subnormal flushed")
    check(fp32.select_value(False, ONE, 0x00000003, negate_b=True), NEG_ZERO, "negated subnormal")


def reference_fma(a, b, c, negate_product, negate_addend):
    """Independent rounding of normal operands through Fraction and a search of the binade."""
    value = Fraction(fp32.from_bits(a)) * Fraction(fp32.from_bits(b))
    if negate_product:
        value = -value
    addend = Fraction(fp32.from_bits(c))
    value += -addend if negate_addend else addend
    if value == 0:
        return POS_ZERO
    sign = 0x80000000 if value < 0 else 0
    value = abs(value)
    power = 0
    while value >= 2 ** (power + 1):
        power += 1
    while value < 2 ** power:
        power -= 1
    ulp = Fraction(2) ** (power - 23)
    scaled = value / ulp
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * ulp
    if rounded >= 2 ** 128:
        return sign | POS_INF
    if rounded < Fraction(1, 2 ** 126):
        return sign
    return sign | fp32.to_bits(float(rounded))


def test_random_against_fractions():
    rng = random.Random(4711)
    for _ in range(3000):
        operands = []
        for _ in range(3):
            exponent = rng.randint(100, 154)
            operands.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
        a, b, c = operands
        if rng.random() < 0.3:
            # c near -a*b, to exercise cancellation
            c = fp32.multiply(a, b) ^ 0x80000000
            c = (c & 0xFF800000) | ((c + rng.randint(-2, 2)) & 0x7FFFFF)
        flags = (rng.random() < 0.5, rng.random() < 0.5)
        check(fp32.fma(a, b, c, *flags), reference_fma(a, b, c, *flags), f"random {a:08x} {b:08x} {c:08x}")


def test_from_fraction():
    check(fp32.from_fraction(Fraction(1, 3)), fp32.to_bits(1 / 3), "1/3")
    check(fp32.from_fraction(Fraction(-2, 3)), fp32.to_bits(-2 / 3), "-2/3")
    check(fp32.from_fraction(Fraction(1, 2 ** 127)), POS_ZERO, "flushed")
    check(fp32.from_fraction(Fraction(1 + 2 ** 24, 2 ** 24)), ONE, "tie")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
