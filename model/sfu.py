"""Special-function unit of the front end: table seeds and the sin/cos table.

The tables are computed with exact rationals or 60-digit decimals and rounded
once, so they do not depend on the host's libm. The functions take and return
binary32 patterns like everything in fp32.py.
"""

from decimal import Decimal, localcontext
from fractions import Fraction
from math import isqrt

import fp32

DIGITS = 60

RCP, RSQ, RNDI, STAB, CTAB = range(5)
NAMES = ("RCP", "RSQ", "RNDI", "STAB", "CTAB")
TRIG_STEPS = 64


# High-precision constants

def _arctan_inverse(n):
    """atan(1/n) for an integer n > 1, as a Decimal of the current precision."""
    x = Decimal(1) / n
    square = x * x
    term = x
    total = x
    k = 1
    while True:
        term *= -square
        k += 2
        step = term / k
        if step == 0 or abs(step) < Decimal(10) ** -(DIGITS + 5):
            return total
        total += step


def _pi_decimal():
    with localcontext() as context:
        context.prec = DIGITS + 10
        return 16 * _arctan_inverse(5) - 4 * _arctan_inverse(239)


def _sin_cos_decimal(x):
    with localcontext() as context:
        context.prec = DIGITS + 10
        square = x * x
        sine, cosine = x, Decimal(1)
        sine_term, cosine_term = x, Decimal(1)
        k = 1
        while abs(sine_term) > Decimal(10) ** -(DIGITS + 5) or abs(cosine_term) > Decimal(10) ** -(DIGITS + 5):
            sine_term *= -square / ((2 * k) * (2 * k + 1))
            cosine_term *= -square / ((2 * k - 1) * (2 * k))
            sine += sine_term
            cosine += cosine_term
            k += 1
        return sine, cosine


PI = Fraction(_pi_decimal())


def sin_cos(value):
    """(sin, cos) of a Fraction to about 60 digits, as Fractions."""
    sine, cosine = _sin_cos_decimal(Decimal(value.numerator) / Decimal(value.denominator))
    return Fraction(sine), Fraction(cosine)


def round_significant(value, bits):
    """Rounds a positive Fraction to `bits` significant bits, to nearest (a tie is an error)."""
    exponent = 0
    while value >= 2 ** (exponent + 1):
        exponent += 1
    while value < 2 ** exponent:
        exponent -= 1
    scaled = value / Fraction(2) ** (exponent - bits + 1)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    assert rest != Fraction(1, 2), "table entry on a tie"
    if rest > Fraction(1, 2):
        whole += 1
    return whole * Fraction(2) ** (exponent - bits + 1)


def correctly_rounded(value):
    """Binary32 nearest to a high-precision Fraction, checked to be far from a tie."""
    bits = fp32.from_fraction(value)
    if value != 0 and not fp32.is_zero(bits):
        ulp = Fraction(2) ** (((bits >> 23) & 0xFF) - 150)
        nearest = Fraction(fp32.from_bits(bits))
        assert abs(abs(value) - abs(nearest)) < ulp / 2 - ulp * Fraction(1, 10 ** 20), "too close to a tie"
    return bits


# Tables

def _half_fraction(value):
    """7-bit fraction of a value 1.f * 2^-1 in [1/2, 1)."""
    assert Fraction(1, 2) <= value < 1
    scaled = value * 256
    assert scaled.denominator == 1
    return int(scaled) - 128


def _rcp_table():
    table = []
    for index in range(128):
        exact = 1 / (1 + (Fraction(index) + Fraction(1, 2)) / 128)
        table.append(_half_fraction(round_significant(exact, 8)))
    return table


def _rsq_entry(parity, index):
    """round(256 / sqrt(2^parity * (1 + (index + 1/2)/64))) / 256, decided with integers."""
    square = 1 / (2 ** parity * (1 + (Fraction(index) + Fraction(1, 2)) / 64))
    target = square * 256 * 256
    whole = isqrt(target.numerator // target.denominator)
    # whole <= 256 * sqrt(square) < whole + 1; pick the nearer of the two
    midpoint = Fraction(2 * whole + 1, 2)
    assert midpoint * midpoint != target
    if target > midpoint * midpoint:
        whole += 1
    return _half_fraction(Fraction(whole, 256))


def _rsq_table():
    return [_rsq_entry(parity, index) for parity in range(2) for index in range(64)]


def _trig_tables():
    sines, cosines = [], []
    for n in range(TRIG_STEPS + 1):
        if n in (0, TRIG_STEPS):
            sine = Fraction(0)
        elif n == TRIG_STEPS // 2:
            sine = Fraction(1)
        else:
            sine = sin_cos(PI * n / TRIG_STEPS)[0]
        if n == TRIG_STEPS // 2:
            cosine = Fraction(0)
        elif n in (0, TRIG_STEPS):
            cosine = Fraction(1 if n == 0 else -1)
        else:
            cosine = sin_cos(PI * n / TRIG_STEPS)[1]
        sines.append(correctly_rounded(sine))
        cosines.append(correctly_rounded(cosine))
    return sines, cosines


RCP_TABLE = _rcp_table()
RSQ_TABLE = _rsq_table()
SIN_TABLE, COS_TABLE = _trig_tables()


# Functions

def _fields(bits):
    return bits >> 31 & 1, bits >> 23 & 0xFF, bits & 0x7FFFFF


def rcp(x):
    sign, exponent, fraction = _fields(x)
    if fp32.is_nan(x):
        return fp32.QUIET_NAN
    if exponent == 0:
        return (sign << 31) | fp32.POS_INF
    if exponent == 0xFF:
        return sign << 31
    biased = 126 - (exponent - 127)
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (RCP_TABLE[fraction >> 16] << 16)


def rsq(x):
    sign, exponent, fraction = _fields(x)
    if fp32.is_nan(x):
        return fp32.QUIET_NAN
    if exponent == 0:
        return (sign << 31) | fp32.POS_INF
    if sign:
        return fp32.QUIET_NAN
    if exponent == 0xFF:
        return fp32.POS_ZERO
    power = exponent - 127
    entry = RSQ_TABLE[((power % 2) << 6) | (fraction >> 17)]
    biased = 126 - (power // 2)
    return (biased << 23) | (entry << 16)


def _clamped_integer(x, rounded):
    """Integer of x in [0, 64], rounded to even or truncated; a NaN gives 0."""
    sign, exponent, fraction = _fields(x)
    if fp32.is_nan(x) or exponent == 0 or sign:
        return 0
    if exponent == 0xFF:
        return TRIG_STEPS
    mantissa = fraction | 0x800000
    shift = 150 - exponent
    if shift <= 0:
        return TRIG_STEPS
    whole = mantissa >> shift
    if rounded:
        remainder = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and whole & 1):
            whole += 1
    return min(whole, TRIG_STEPS)


def rndi(x):
    return fp32.from_fraction(Fraction(_clamped_integer(x, rounded=True)))


def stab(x):
    return SIN_TABLE[_clamped_integer(x, rounded=False)]


def ctab(x):
    return COS_TABLE[_clamped_integer(x, rounded=False)]


FUNCTIONS = (rcp, rsq, rndi, stab, ctab)


def evaluate(function, x):
    return FUNCTIONS[function](x)
