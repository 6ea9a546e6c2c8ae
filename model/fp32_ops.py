# FP32 operations on binary32 encodings

import math
import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

ZERO = "zero"
FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"


def decode(a):
    """Split an encoding into (kind, sign, significand, exponent), value = significand * 2**exponent.

    Subnormal encodings decode as a zero of their sign.
    """
    a &= 0xFFFFFFFF
    sign = a >> 31
    biased = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    if biased == 0:
        return ZERO, sign, 0, 0
    if biased == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0
    return FINITE, sign, fraction | 0x800000, biased - 150


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def round_pack(sign, significand, exponent, sticky=False):
    """Round sign * (significand + sticky) * 2**exponent to binary32.

    sticky means that nonzero bits lie below the last bit of significand. An inexact
    significand must then have at least 25 bits. The exponent range is unbounded
    during rounding, and the rounded value is then flushed or overflowed.
    """
    if significand == 0:
        if sticky:
            raise ValueError("inexact value needs a significand of at least 25 bits")
        return zero(sign)

    # round to 24 significant bits, nearest even
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (sticky or kept & 1)):
            kept += 1
        exponent += shift
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        if sticky:
            raise ValueError("inexact value needs a significand of at least 25 bits")
        kept = significand << -shift
        exponent += shift

    # flush, overflow, pack
    biased = exponent + 150
    if biased < 1:
        return zero(sign)
    if biased > 254:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def f_neg(a):
    return (a ^ 0x80000000) & 0xFFFFFFFF


def f_add(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITE:
        if kind_b == INFINITE and sign_a != sign_b:
            return CANONICAL_NAN
        return infinity(sign_a)
    if kind_b == INFINITE:
        return infinity(sign_b)
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent) if kind_a == FINITE else 0
    value_b = significand_b << (exponent_b - exponent) if kind_b == FINITE else 0
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POSITIVE_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def f_sub(a, b):
    return f_add(a, f_neg(b))


def f_mul(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return CANONICAL_NAN
        return infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero(sign)
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def f_div(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITE:
        return CANONICAL_NAN if kind_b == INFINITE else infinity(sign)
    if kind_b == INFINITE:
        return zero(sign)
    if kind_b == ZERO:
        return CANONICAL_NAN if kind_a == ZERO else infinity(sign)
    if kind_a == ZERO:
        return zero(sign)

    # 26 extra bits give a quotient of at least 26 bits
    quotient, remainder = divmod(significand_a << 26, significand_b)
    return round_pack(sign, quotient, exponent_a - exponent_b - 26, remainder != 0)


def f_sqrt(a):
    kind, sign, significand, exponent = decode(a)

    if kind == NAN:
        return CANONICAL_NAN
    if kind == ZERO:
        return zero(sign)
    if sign:
        return CANONICAL_NAN
    if kind == INFINITE:
        return POSITIVE_INFINITY

    # even exponent, then 32 extra bits give a root of at least 26 bits
    if exponent & 1:
        significand <<= 1
        exponent -= 1
    significand <<= 32
    exponent -= 32
    root = math.isqrt(significand)
    return round_pack(0, root, exponent // 2, root * root != significand)


def f_from_int(value):
    if value == 0:
        return POSITIVE_ZERO
    return round_pack(1 if value < 0 else 0, abs(value), 0)


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x7FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == 0x7F800000


def is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def is_zero(a):
    return (a & 0x7F800000) == 0


def is_positive(a):
    """True for a finite value greater than 0 (a subnormal counts as zero)."""
    return a >> 31 == 0 and is_finite(a) and not is_zero(a)


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]
