import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rcu_fp32
from rcu_fp32 import CANONICAL_NAN, add, first_write, fp32_max, from_float

try:
    import numpy
except ImportError:
    numpy = None


# independent reference: exact rational sum, rounded by python's round()

def _value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((1 << 23) + fraction) * Fraction(2) ** (exponent - 150)


def reference_add(left, right):
    classes = []
    for bits in (left, right):
        exponent = (bits >> 23) & 0xFF
        fraction = bits & 0x7FFFFF
        if exponent == 0xFF:
            classes.append("nan" if fraction else "inf")
        else:
            classes.append("finite")

    if "nan" in classes:
        return 0x7FC00000
    if classes == ["inf", "inf"]:
        return left if left == right else 0x7FC00000
    if classes[0] == "inf":
        return left
    if classes[1] == "inf":
        return right

    exact = _value(left) + _value(right)
    if exact == 0:
        left_negative = bool(left >> 31)
        right_negative = bool(right >> 31)
        return 0x80000000 if left_negative and right_negative else 0

    sign = 0x80000000 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1

    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent > 127:
        return sign | 0x7F800000
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (significand - (1 << 23))


def numpy_add(left, right):
    """numpy float32 addition with the unit's flush and NaN rules applied around it."""
    def flushed(bits):
        if (bits >> 23) & 0xFF == 0:
            bits &= 0x80000000
        return numpy.array([bits], dtype=numpy.uint32).view(numpy.float32)

    with numpy.errstate(all="ignore"):
        total = flushed(left) + flushed(right)
    bits = int(total.view(numpy.uint32)[0])
    if numpy.isnan(total[0]):
        return 0x7FC00000
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


# operand sets

SPECIAL = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x80C00000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x33800000, 0xB3800000, 0x33800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x73800000, 0xF3000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
]


def random_pairs(count, seed):
    generator = random.Random(seed)
    pairs = []
    for index in range(count):
        kind = index % 4
        left = generator.getrandbits(32)
        if kind == 0:
            right = generator.getrandbits(32)
        elif kind == 1:
            # close magnitudes, so that cancellation and long normalization occur
            right = (left ^ 0x80000000) + generator.randint(-64, 64)
        elif kind == 2:
            # exponents a few apart, so that rounding sees guard and sticky bits
            right = (left & 0x807FFFFF) | (((left >> 23) & 0xFF) - generator.randint(0, 26) & 0xFF) << 23
            right ^= generator.choice([0, 0x80000000])
        else:
            # small exponents, where results fall below the normal range
            left = (left & 0x807FFFFF) | generator.randint(0, 3) << 23
            right = (generator.getrandbits(32) & 0x807FFFFF) | generator.randint(0, 3) << 23
        pairs.append((left & 0xFFFFFFFF, right & 0xFFFFFFFF))
    return pairs


# rounding and special cases

@pytest.mark.parametrize("left, right, expected", [
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FC00001, 0x3F800000, CANONICAL_NAN),
    (0x3F800000, 0xFF800001, CANONICAL_NAN),
    (0x7F800001, 0x7F800000, CANONICAL_NAN),
    (0x00800000, 0x807FFFFF, 0x00800000),
    (0x807FFFFF, 0x007FFFFF, 0x00000000),
    (0x80000001, 0x80000001, 0x80000000),
    (0x80000001, 0x00000000, 0x00000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x01000001, 0x80800000, 0x00800002),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800000, 0x3FC00000, 0x4B800001),
])
def test_rules(left, right, expected):
    assert add(left, right) == expected
    assert add(right, left) == expected


def test_first_write():
    assert first_write(0x80000000) == 0x80000000
    assert first_write(0x807FFFFF) == 0x80000000
    assert first_write(0x00000001) == 0x00000000
    assert first_write(0xFFC00001) == CANONICAL_NAN
    assert first_write(0x7F800001) == CANONICAL_NAN
    assert first_write(0xFF800000) == 0xFF800000
    assert first_write(0x3F800000) == 0x3F800000


def test_accumulation_is_left_to_right():
    big = from_float(2.0 ** 24)
    one = from_float(1.0)
    assert rcu_fp32.accumulate([big, one, one]) == big
    assert rcu_fp32.accumulate([one, one, big]) == from_float(2.0 ** 24 + 2.0)
    assert rcu_fp32.accumulate([0x80000000]) == 0x80000000
    assert rcu_fp32.accumulate([0x80000000, 0x80000000]) == 0x80000000
    assert rcu_fp32.accumulate([0x80000000, 0x00000000]) == 0x00000000


# agreement with the independent computations

def test_special_pairs_against_fraction():
    for left in SPECIAL:
        for right in SPECIAL:
            assert add(left, right) == reference_add(left, right), (hex(left), hex(right))


def test_random_pairs_against_fraction():
    for left, right in random_pairs(3000, seed=0x5EC7):
        assert add(left, right) == reference_add(left, right), (hex(left), hex(right))


@pytest.mark.skipif(numpy is None, reason="numpy is not installed")
def test_pairs_against_numpy():
    pairs = [(left, right) for left in SPECIAL for right in SPECIAL]
    pairs += random_pairs(3000, seed=0xF32)
    for left, right in pairs:
        assert add(left, right) == numpy_add(left, right), (hex(left), hex(right))


def test_result_is_never_subnormal_or_noncanonical_nan():
    for left, right in random_pairs(2000, seed=7):
        total = add(left, right)
        assert not rcu_fp32.is_subnormal(total)
        assert not rcu_fp32.is_nan(total) or total == CANONICAL_NAN


# FP32 max

def reference_max(stored, update):
    """max from Python floats, after the unit's flush, with -0 below +0."""
    operands = []
    for bits in (stored, update):
        if (bits >> 23) & 0xFF == 0:
            bits &= 0x80000000
        operands.append(bits)

    numbers = [bits for bits in operands if not math.isnan(rcu_fp32.to_float(bits))]
    if not numbers:
        return CANONICAL_NAN
    if len(numbers) == 1:
        return numbers[0]

    def key(bits):
        return (rcu_fp32.to_float(bits), 0 if bits >> 31 else 1)

    return max(numbers, key=key)


PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
MINUS_TWO = 0xC0000000
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000

# each case is checked in both operand orders
MAX_CASES = {
    "nan against number": (0x7FC00000, ONE, ONE),
    "nan with payload against number": (0xFFC00001, MINUS_TWO, MINUS_TWO),
    "signalling nan against number": (0x7F800001, MINUS_ZERO, MINUS_ZERO),
    "nan against plus infinity": (0x7FC00000, PLUS_INFINITY, PLUS_INFINITY),
    "nan against minus infinity": (0xFFFFFFFF, MINUS_INFINITY, MINUS_INFINITY),
    "nan against subnormal": (0x7FC00000, 0x807FFFFF, MINUS_ZERO),
    "two nans": (0x7FC00000, 0x7FC00000, CANONICAL_NAN),
    "two nans with payloads": (0xFFC00001, 0x7F800001, CANONICAL_NAN),
    "plus zero against minus zero": (PLUS_ZERO, MINUS_ZERO, PLUS_ZERO),
    "minus zero against minus zero": (MINUS_ZERO, MINUS_ZERO, MINUS_ZERO),
    "plus zero against plus zero": (PLUS_ZERO, PLUS_ZERO, PLUS_ZERO),
    "plus infinity against largest finite": (PLUS_INFINITY, 0x7F7FFFFF, PLUS_INFINITY),
    "plus infinity against minus infinity": (PLUS_INFINITY, MINUS_INFINITY, PLUS_INFINITY),
    "plus infinity against minus zero": (PLUS_INFINITY, MINUS_ZERO, PLUS_INFINITY),
    "minus infinity against most negative finite": (MINUS_INFINITY, 0xFF7FFFFF, 0xFF7FFFFF),
    "minus infinity against minus zero": (MINUS_INFINITY, MINUS_ZERO, MINUS_ZERO),
    "two plus infinities": (PLUS_INFINITY, PLUS_INFINITY, PLUS_INFINITY),
    "two minus infinities": (MINUS_INFINITY, MINUS_INFINITY, MINUS_INFINITY),
    "equal values": (MINUS_ONE, MINUS_ONE, MINUS_ONE),
    "positive numbers": (ONE, TWO, TWO),
    "negative numbers": (MINUS_ONE, MINUS_TWO, MINUS_ONE),
    "numbers of opposite signs": (MINUS_TWO, ONE, ONE),
    "adjacent values": (0x3F800001, ONE, 0x3F800001),
    "zero against negative number": (PLUS_ZERO, MINUS_ONE, PLUS_ZERO),
    "minus zero against negative number": (MINUS_ZERO, MINUS_ONE, MINUS_ZERO),
    "minus zero against smallest normal": (MINUS_ZERO, 0x00800000, 0x00800000),
    "positive subnormal against minus zero": (0x00000001, MINUS_ZERO, PLUS_ZERO),
    "negative subnormal against plus zero": (0x80000001, PLUS_ZERO, PLUS_ZERO),
    "negative subnormal against minus zero": (0x807FFFFF, MINUS_ZERO, MINUS_ZERO),
    "negative subnormal against negative number": (0x807FFFFF, MINUS_ONE, MINUS_ZERO),
    "positive subnormal against smallest normal": (0x007FFFFF, 0x00800000, 0x00800000),
    "positive subnormal against negative smallest normal": (0x007FFFFF, 0x80800000, PLUS_ZERO),
    "two subnormals of opposite signs": (0x80000001, 0x007FFFFF, PLUS_ZERO),
    "two equal positive subnormals": (0x00000001, 0x00000001, PLUS_ZERO),
}


@pytest.mark.parametrize("first, second, expected", MAX_CASES.values(), ids=MAX_CASES.keys())
def test_max_rules(first, second, expected):
    assert fp32_max(first, second) == expected
    assert fp32_max(second, first) == expected


def test_max_special_pairs_against_reference():
    values = SPECIAL + [0xFFFFFFFF, 0x7FFFFFFF, 0x80800000]
    for stored in values:
        for update in values:
            assert fp32_max(stored, update) == reference_max(stored, update), (hex(stored), hex(update))


def test_max_random_pairs_against_reference():
    for stored, update in random_pairs(3000, seed=0x3A7):
        assert fp32_max(stored, update) == reference_max(stored, update), (hex(stored), hex(update))


def test_max_result_is_never_subnormal_or_noncanonical_nan():
    values = SPECIAL + [pair[0] for pair in random_pairs(300, seed=11)]
    for stored in values:
        for update in values:
            result = fp32_max(stored, update)
            assert not rcu_fp32.is_subnormal(result)
            assert not rcu_fp32.is_nan(result) or result == CANONICAL_NAN


def test_max_is_left_to_right_after_first_write():
    def lane(values):
        return rcu_fp32.accumulate(values, fp32_max)

    assert lane([MINUS_TWO]) == MINUS_TWO
    assert lane([0xFFC00001]) == CANONICAL_NAN
    assert lane([0x807FFFFF]) == MINUS_ZERO
    assert lane([0xFFC00001, MINUS_TWO]) == MINUS_TWO
    assert lane([MINUS_TWO, 0xFFC00001]) == MINUS_TWO
    assert lane([MINUS_ZERO, PLUS_ZERO]) == PLUS_ZERO
    assert lane([PLUS_ZERO, MINUS_ZERO]) == PLUS_ZERO
    assert lane([MINUS_ZERO, MINUS_ZERO, MINUS_ONE]) == MINUS_ZERO
    assert lane([MINUS_ONE, 0x80000001]) == MINUS_ZERO
    assert lane([0x7FC00000, 0x7F800001, ONE, TWO, MINUS_INFINITY]) == TWO


def test_max_vector_file():
    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "fp32_max_vectors.hex"
    rows = [line.split() for line in path.read_text().splitlines() if not line.startswith("//")]
    assert len(rows) == 1000
    for stored, update, result in rows:
        stored, update, result = int(stored, 16), int(update, 16), int(result, 16)
        assert reference_max(stored, update) == result, (hex(stored), hex(update))
