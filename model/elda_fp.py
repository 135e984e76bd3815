"""Elda-RTU binary32 arithmetic"""

import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000

SIGNIFICAND_BITS = 24
MIN_NORMAL_EXPONENT = -126
MAX_EXPONENT = 127


def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_infinity(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def flush(x):
    """Read a subnormal input as zero of the same sign."""
    x &= 0xFFFFFFFF
    if exponent_of(x) == 0:
        return x & 0x80000000
    return x


def is_zero(x):
    return flush(x) & 0x7FFFFFFF == 0


def neg(x):
    return (x ^ 0x80000000) & 0xFFFFFFFF


def decode(x):
    """Return (sign, integer significand, power of two) of a finite flushed value."""
    x = flush(x)
    sign = sign_of(x)
    exponent = exponent_of(x)
    if exponent == 0:
        return sign, 0, 0
    significand = (1 << 23) | fraction_of(x)
    return sign, significand, exponent - 150


def encode(sign, significand, power):
    """Round sign * significand * 2^power to binary32 with the flush rules.

    significand is a nonnegative integer. Rounding is to nearest, ties to even, at
    24 bits with an unbounded exponent, so overflow and underflow are decided on
    the rounded value.
    """
    if significand == 0:
        return sign << 31

    # round to 24 bits
    width = significand.bit_length()
    if width > SIGNIFICAND_BITS:
        shift = width - SIGNIFICAND_BITS
        kept = significand >> shift
        remainder = significand - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        significand = kept
        power += shift

    # renormalise after a carry out of the top bit
    if significand.bit_length() > SIGNIFICAND_BITS:
        significand >>= 1
        power += 1

    # place the leading one at bit 23
    width = significand.bit_length()
    significand <<= SIGNIFICAND_BITS - width
    power -= SIGNIFICAND_BITS - width

    # unbiased exponent of the leading bit
    exponent = power + 23
    if exponent > MAX_EXPONENT:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent < MIN_NORMAL_EXPONENT:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fma(a, b, c):
    """round(a * b + c) with the flush, zero-sign and NaN rules."""
    a = flush(a)
    b = flush(b)
    c = flush(c)

    # NaN inputs
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    # infinite product or addend
    product_sign = sign_of(a) ^ sign_of(b)
    product_infinite = is_infinity(a) or is_infinity(b)
    if product_infinite and (is_zero(a) or is_zero(b)):
        return CANONICAL_NAN
    if product_infinite and is_infinity(c) and sign_of(c) != product_sign:
        return CANONICAL_NAN
    if product_infinite:
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    # exact product and sum as signed integers over a common power of two
    _, a_significand, a_power = decode(a)
    _, b_significand, b_power = decode(b)
    c_sign, c_significand, c_power = decode(c)
    product = a_significand * b_significand
    product_power = a_power + b_power
    if product_sign:
        product = -product
    addend = -c_significand if c_sign else c_significand
    power = min(product_power, c_power)
    total = (product << (product_power - power)) + (addend << (c_power - power))

    # exact zero: -0 only for (-0) + (-0)
    if total == 0:
        if product == 0 and c_significand == 0 and product_sign and c_sign:
            return NEGATIVE_ZERO
        return POSITIVE_ZERO

    sign = 1 if total < 0 else 0
    return encode(sign, abs(total), power)


def multiply(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def seed_table():
    table = []
    for index in range(256):
        divisor = 513 + 2 * index
        table.append(((1 << 19) + divisor) // (2 * divisor))
    return table


SEED_TABLE = seed_table()


def rcp_detail(x):
    """Return the reciprocal and its internal values (index, T, P, E, Y, k) for finite nonzero x."""
    x = flush(x)
    sign = sign_of(x)
    exponent = exponent_of(x)
    significand = (1 << 23) | fraction_of(x)
    index = (fraction_of(x) >> 15) & 0xFF
    seed = SEED_TABLE[index]
    product = significand * seed
    error = (1 << 33) - product
    estimate = seed * error
    leading = estimate.bit_length() - 1

    # keep 24 bits from the leading one, truncated
    kept = estimate >> (leading - 23)
    result_exponent = 253 - exponent + (leading - 40)
    if result_exponent < 1:
        result = sign << 31
    else:
        result = (sign << 31) | (result_exponent << 23) | (kept & 0x7FFFFF)
    detail = {
        "index": index,
        "seed": seed,
        "product": product,
        "error": error,
        "estimate": estimate,
        "leading": leading,
        "exponent": result_exponent,
    }
    return result, detail


def rcp(x):
    x = flush(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_infinity(x):
        return x & 0x80000000
    if is_zero(x):
        return (x & 0x80000000) | POSITIVE_INFINITY
    result, _ = rcp_detail(x)
    return result


def ordered(x, y):
    return not is_nan(x) and not is_nan(y)


def compare_key(x):
    """Integer that orders finite and infinite flushed values, with -0 equal to +0."""
    x = flush(x)
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


def lt(x, y):
    x = flush(x)
    y = flush(y)
    return ordered(x, y) and compare_key(x) < compare_key(y)


def le(x, y):
    x = flush(x)
    y = flush(y)
    return ordered(x, y) and compare_key(x) <= compare_key(y)


def ge(x, y):
    return le(y, x)


def gt(x, y):
    return lt(y, x)


def eq(x, y):
    x = flush(x)
    y = flush(y)
    return ordered(x, y) and compare_key(x) == compare_key(y)


def from_float(value):
    """Bits of a Python float rounded to binary32 (for tests and case writing)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]
