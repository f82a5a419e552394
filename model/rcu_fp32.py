"""Bit-exact FP32 arithmetic of the Knickpoint-RCU adder lanes, on 32-bit integers."""

import struct

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
POSITIVE_INFINITY = 0x7F800000
FRACTION_MASK = 0x007FFFFF
HIDDEN_BIT = 0x00800000


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and (bits & FRACTION_MASK) != 0


def is_infinity(bits):
    return exponent_of(bits) == 0xFF and (bits & FRACTION_MASK) == 0


def is_subnormal(bits):
    return exponent_of(bits) == 0 and (bits & FRACTION_MASK) != 0


def flush(bits):
    if is_subnormal(bits):
        return bits & SIGN_BIT
    return bits


def first_write(bits):
    if is_nan(bits):
        return CANONICAL_NAN
    return flush(bits)


def _scaled(bits):
    # value in units of 2^-149, signed; bits must be finite and flushed
    exponent = exponent_of(bits)
    if exponent == 0:
        return 0
    magnitude = (HIDDEN_BIT | (bits & FRACTION_MASK)) << (exponent - 1)
    return -magnitude if bits & SIGN_BIT else magnitude


def _round_to_fp32(negative, magnitude):
    sign = SIGN_BIT if negative else 0

    # every nonzero sum below 2^-126 is exact, and it is flushed to a signed zero
    if magnitude < HIDDEN_BIT:
        return sign

    shift = max(magnitude.bit_length() - 24, 0)
    significand = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == HIDDEN_BIT << 1:
                significand >>= 1
                shift += 1

    biased = shift + 1
    if biased >= 0xFF:
        return sign | POSITIVE_INFINITY
    return sign | (biased << 23) | (significand & FRACTION_MASK)


def add(left, right):
    left = flush(left & 0xFFFFFFFF)
    right = flush(right & 0xFFFFFFFF)

    # special operands
    if is_nan(left) or is_nan(right):
        return CANONICAL_NAN
    if is_infinity(left) and is_infinity(right):
        if (left ^ right) & SIGN_BIT:
            return CANONICAL_NAN
        return left
    if is_infinity(left):
        return left
    if is_infinity(right):
        return right

    total = _scaled(left) + _scaled(right)
    if total == 0:
        if left & right & SIGN_BIT:
            return SIGN_BIT
        return 0
    return _round_to_fp32(total < 0, abs(total))


def _order_key(bits):
    # total order of flushed non-NaN values, with -0 below +0
    if bits & SIGN_BIT:
        return -(bits & ~SIGN_BIT) - 1
    return bits


def fp32_max(stored, update):
    stored = flush(stored & 0xFFFFFFFF)
    update = flush(update & 0xFFFFFFFF)

    # a NaN loses to every number
    if is_nan(stored) and is_nan(update):
        return CANONICAL_NAN
    if is_nan(stored):
        return update
    if is_nan(update):
        return stored

    if _order_key(stored) >= _order_key(update):
        return stored
    return update


def accumulate(values, operation=add):
    """Left-to-right reduction of one lane: the first value by the first-write rule."""
    total = None
    for value in values:
        total = first_write(value) if total is None else operation(total, value)
    return total
