"""Binary32 addition with round to nearest even, bit exact, on integers."""

SIGN_BIT = 0x80000000
EXPONENT_FIELD = 0x7F800000
FRACTION_FIELD = 0x007FFFFF
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
CANONICAL_NAN = 0x7FC00000

# Exponent of the lowest subnormal step, 2**-149
LOWEST_EXPONENT = -149


def is_nan(bits):
    return (bits & EXPONENT_FIELD) == EXPONENT_FIELD and (bits & FRACTION_FIELD) != 0


def is_infinity(bits):
    return (bits & ~SIGN_BIT) == POSITIVE_INFINITY


def is_zero(bits):
    return (bits & ~SIGN_BIT) == 0


def decode(bits):
    """Return (negative, significand, exponent) of a finite value, value = significand * 2**exponent."""
    negative = bool(bits & SIGN_BIT)
    biased = (bits >> 23) & 0xFF
    fraction = bits & FRACTION_FIELD
    if biased == 0:
        return negative, fraction, LOWEST_EXPONENT
    return negative, fraction | 0x800000, biased - 150


def encode(negative, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to binary32, nearest even."""
    sign = SIGN_BIT if negative else 0

    # quantum of the result: 24 significant bits, but never below the subnormal step
    length = magnitude.bit_length()
    quantum = max(exponent + length - 24, LOWEST_EXPONENT)
    shift = quantum - exponent

    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift

    # carry out of rounding
    if kept == 1 << 24:
        kept >>= 1
        quantum += 1

    if kept < 1 << 23:
        return sign | kept

    biased = quantum + 150
    if biased >= 255:
        return sign | POSITIVE_INFINITY
    return sign | (biased << 23) | (kept & FRACTION_FIELD)


def add(a, b):
    """IEEE 754 binary32 a + b, round to nearest even, every NaN result canonical."""
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    if is_infinity(a) or is_infinity(b):
        if is_infinity(a) and is_infinity(b) and (a ^ b) & SIGN_BIT:
            return CANONICAL_NAN
        return a if is_infinity(a) else b

    if is_zero(a) and is_zero(b):
        return a & b & SIGN_BIT
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    negative_a, significand_a, exponent_a = decode(a)
    negative_b, significand_b, exponent_b = decode(b)

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if negative_a else value_a) + (-value_b if negative_b else value_b)

    # exact cancellation gives +0 when rounding to nearest
    if total == 0:
        return 0
    return encode(total < 0, abs(total), exponent)


def sum_element(values):
    """Sum of one element over the members, in ascending child order.

    The lowest member's value is loaded unchanged and each higher member's
    value is added to it, rounded after each addition.
    """
    total = values[0]
    for value in values[1:]:
        total = add(total, value)
    return total


def sum_rows(rows):
    """Element-wise sum of rows (lists of eight words) given in ascending child order."""
    return [sum_element([row[e] for row in rows]) for e in range(len(rows[0]))]


def pack_row(elements):
    """Eight words to one 256-bit integer, element 0 in the lowest bits."""
    word = 0
    for e, value in enumerate(elements):
        word |= (value & 0xFFFFFFFF) << (32 * e)
    return word


def unpack_row(word):
    return [(word >> (32 * e)) & 0xFFFFFFFF for e in range(8)]
