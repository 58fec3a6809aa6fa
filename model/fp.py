# -----------------------------------------------------------------------------
# fp.py  IEEE 754 binary add with exact rounding
# -----------------------------------------------------------------------------

from dataclasses import dataclass


@dataclass(frozen=True)
class Format:
    name: str
    width: int
    exponent_bits: int
    fraction_bits: int

    @property
    def bias(self):
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def exponent_mask(self):
        return (1 << self.exponent_bits) - 1

    @property
    def fraction_mask(self):
        return (1 << self.fraction_bits) - 1

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    @property
    def min_quantum(self):
        return 1 - self.bias - self.fraction_bits

    @property
    def infinity(self):
        return self.exponent_mask << self.fraction_bits

    @property
    def quiet_nan(self):
        return self.infinity | (1 << (self.fraction_bits - 1))

    @property
    def max_finite(self):
        return self.infinity - 1


FP64 = Format("fp64", 64, 11, 52)
FP32 = Format("fp32", 32, 8, 23)


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def is_nan(fmt, bits):
    return (bits & ~fmt.sign_bit) > fmt.infinity


def is_infinite(fmt, bits):
    return (bits & ~fmt.sign_bit) == fmt.infinity


def is_finite(fmt, bits):
    return (bits & ~fmt.sign_bit) < fmt.infinity


def is_zero(fmt, bits):
    return (bits & ~fmt.sign_bit) == 0


def sign_of(fmt, bits):
    return 1 if bits & fmt.sign_bit else 0


def canonical(fmt, bits):
    return fmt.quiet_nan if is_nan(fmt, bits) else bits


def signed_value(fmt, bits):
    """Finite operand as (integer, exponent), value = integer * 2**exponent."""
    biased = (bits >> fmt.fraction_bits) & fmt.exponent_mask
    fraction = bits & fmt.fraction_mask
    if biased == 0:
        integer = fraction
        exponent = fmt.min_quantum
    else:
        integer = fraction | (1 << fmt.fraction_bits)
        exponent = biased - fmt.bias - fmt.fraction_bits
    if bits & fmt.sign_bit:
        integer = -integer
    return integer, exponent


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def round_nearest_even(fmt, integer, exponent):
    """Encode integer * 2**exponent rounded to nearest, ties to even.

    An exact zero is returned as +0, the sign that RNE gives to x + (-x).
    """
    if integer == 0:
        return 0
    sign = fmt.sign_bit if integer < 0 else 0
    magnitude = abs(integer)

    top = exponent + magnitude.bit_length() - 1
    quantum = max(top - fmt.fraction_bits, fmt.min_quantum)

    if exponent >= quantum:
        mantissa = magnitude << (exponent - quantum)
    else:
        shift = quantum - exponent
        mantissa = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa == 1 << (fmt.fraction_bits + 1):
            mantissa >>= 1
            quantum += 1

    if mantissa < (1 << fmt.fraction_bits):
        return sign | mantissa

    biased = quantum + fmt.fraction_bits + fmt.bias
    if biased >= fmt.exponent_mask:
        return sign | fmt.infinity
    return sign | (biased << fmt.fraction_bits) | (mantissa & fmt.fraction_mask)


def exact_sum(fmt, terms):
    """Exact sum of finite operands with signs, as (integer, exponent)."""
    values = [signed_value(fmt, bits) for bits, negate in terms]
    exponent = min(e for _, e in values)
    total = 0
    for (integer, e), (_, negate) in zip(values, terms):
        contribution = integer << (e - exponent)
        total += -contribution if negate else contribution
    return total, exponent


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

def add(fmt, a, b):
    """RNE sum with IEEE special values and a canonical quiet NaN."""
    if is_nan(fmt, a) or is_nan(fmt, b):
        return fmt.quiet_nan
    if is_infinite(fmt, a) and is_infinite(fmt, b):
        return a if a == b else fmt.quiet_nan
    if is_infinite(fmt, a):
        return a
    if is_infinite(fmt, b):
        return b

    if is_zero(fmt, a) and is_zero(fmt, b):
        return a & b
    integer, exponent = exact_sum(fmt, [(a, False), (b, False)])
    return round_nearest_even(fmt, integer, exponent)


def sum_error(fmt, a, b, s):
    """Exact a + b - s for finite a, b and s = RNE(a + b); zero is +0."""
    integer, exponent = exact_sum(fmt, [(a, False), (b, False), (s, True)])
    error = round_nearest_even(fmt, integer, exponent)

    # The error of an RNE add is always representable, so a rounded error
    # means the caller broke the precondition.
    check, check_exponent = exact_sum(fmt, [(error, False)])
    common = min(check_exponent, exponent)
    if check << (check_exponent - common) != integer << (exponent - common):
        raise ArithmeticError("sum error not representable")
    return error


def lane(word, index, fmt=FP32):
    return (word >> (fmt.width * index)) & ((1 << fmt.width) - 1)


def join_lanes(low_lane, high_lane):
    return (high_lane << 32) | low_lane
