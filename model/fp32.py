"""Binary32 arithmetic of the block on bit patterns held in Python ints.

Every value is a 32-bit int. The FMA forms the exact result with integer
arithmetic and rounds it once, with the block's flush and NaN rules, so the
lanes, the accumulator's adders and the front end all agree with it bit for bit.
"""

import struct

SIGN = 0x80000000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
QUIET_NAN = 0x7FC00000

_ZERO, _FINITE, _INF, _NAN = range(4)


def to_bits(value):
    """Binary32 pattern of a Python float, rounded to nearest (IEEE, no flush)."""
    if value != value:
        return QUIET_NAN
    return struct.unpack(">I", struct.pack(">f", value))[0]


def from_bits(bits):
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_zero(bits):
    """True for zeros and subnormals, which the block reads as zeros."""
    return (bits & 0x7F800000) == 0


def _decode(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, _ZERO, 0, 0
    if exponent == 0xFF:
        return sign, (_NAN if fraction else _INF), 0, 0
    return sign, _FINITE, fraction | 0x800000, exponent - 150


def round_exact(sign, magnitude, exponent):
    """Rounds (-1)^sign * magnitude * 2^exponent (magnitude an int > 0).

    Rounding is to 24 significant bits, ties to even, with an unbounded
    exponent; the result then overflows to infinity or flushes to a zero of
    its sign.
    """
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - width)
        exponent -= 24 - width
    biased = exponent + 150
    if biased >= 0xFF:
        return (sign << 31) | POS_INF
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def from_fraction(value):
    """Rounds an exact rational (fractions.Fraction or int) like an FMA result."""
    if value == 0:
        return POS_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator

    # Scale to an integer with at least 26 bits above the binary point, then
    # keep a sticky bit for whatever the division leaves over.
    shift = max(0, denominator.bit_length() - numerator.bit_length() + 26)
    quotient, remainder = divmod(numerator << shift, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return round_exact(sign, quotient, -shift - 1)


def fma(a, b, c, negate_product=False, negate_addend=False):
    sign_a, kind_a, mant_a, exp_a = _decode(a)
    sign_b, kind_b, mant_b, exp_b = _decode(b)
    sign_c, kind_c, mant_c, exp_c = _decode(c)
    product_sign = sign_a ^ sign_b ^ int(bool(negate_product))
    addend_sign = sign_c ^ int(bool(negate_addend))

    # Special operands
    if _NAN in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    if (kind_a == _INF and kind_b == _ZERO) or (kind_a == _ZERO and kind_b == _INF):
        return QUIET_NAN
    if _INF in (kind_a, kind_b):
        if kind_c == _INF and addend_sign != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POS_INF
    if kind_c == _INF:
        return (addend_sign << 31) | POS_INF

    # Exact sum
    product_zero = _ZERO in (kind_a, kind_b)
    addend_zero = kind_c == _ZERO
    if product_zero and addend_zero:
        return NEG_ZERO if product_sign and addend_sign else POS_ZERO
    if product_zero:
        return round_exact(addend_sign, mant_c, exp_c)
    product = mant_a * mant_b
    product_exp = exp_a + exp_b
    if addend_zero:
        return round_exact(product_sign, product, product_exp)
    base = min(product_exp, exp_c)
    total = (-product if product_sign else product) << (product_exp - base)
    total += (-mant_c if addend_sign else mant_c) << (exp_c - base)
    if total == 0:
        return POS_ZERO
    return round_exact(1 if total < 0 else 0, abs(total), base)


def add(a, b):
    return fma(a, ONE, b)


def multiply(a, b):
    """a * b as the program forms it, fma(a, b, -0), which keeps the product's zero sign."""
    return fma(a, b, POS_ZERO, negate_addend=True)


def _order_key(bits):
    if is_zero(bits):
        return 0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits & SIGN else magnitude


def less(a, b):
    """CMP: a < b, false when either is a NaN; subnormals and both zeros compare equal to 0."""
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def select_value(flag, a, b, negate_a=False, negate_b=False):
    """SEL: flag ? a : b, each negated by its own flag, then canonicalised."""
    if flag:
        value = a ^ (SIGN if negate_a else 0)
    else:
        value = b ^ (SIGN if negate_b else 0)
    if is_nan(value):
        return QUIET_NAN
    if is_zero(value):
        return value & SIGN
    return value
