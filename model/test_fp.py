# -----------------------------------------------------------------------------
# test_fp.py  Binary add against the host and exact arithmetic
# -----------------------------------------------------------------------------

import random
import struct
import unittest
from fractions import Fraction

from model.fp import FP32, FP64, add, is_finite, is_nan, signed_value, sum_error

try:
    import numpy
except ImportError:
    numpy = None

SPECIALS = {
    FP64: [0, FP64.sign_bit, FP64.infinity, FP64.infinity | FP64.sign_bit,
           FP64.quiet_nan, FP64.max_finite, 1, 0x000FFFFFFFFFFFFF, 0x0010000000000000,
           0x3FF0000000000000, 0x7FF0000000000001],
    FP32: [0, FP32.sign_bit, FP32.infinity, FP32.infinity | FP32.sign_bit,
           FP32.quiet_nan, FP32.max_finite, 1, 0x007FFFFF, 0x00800000,
           0x3F800000, 0x7F800001],
}


def random_operand(generator, fmt, near=None):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(SPECIALS[fmt]) ^ (fmt.sign_bit if generator.random() < 0.5 else 0)
    if choice < 0.2 and near is not None:
        # Half an ulp of the other operand gives an exact tie.
        biased = (near >> fmt.fraction_bits) & fmt.exponent_mask
        half_ulp = max(biased - fmt.fraction_bits - 1, 0) << fmt.fraction_bits
        return generator.choice([0, fmt.sign_bit]) | half_ulp
    if choice < 0.5 and near is not None:
        # Close exponents give cancellation and rounding ties.
        shift = generator.randint(-fmt.fraction_bits - 3, 3) << fmt.fraction_bits
        mantissa = near & fmt.fraction_mask
        if generator.random() < 0.5:
            mantissa ^= generator.getrandbits(generator.randint(1, fmt.fraction_bits))
        exponent = near & ~fmt.fraction_mask & ~fmt.sign_bit
        exponent = max(0, min(exponent + shift, fmt.infinity - (1 << fmt.fraction_bits)))
        sign = generator.choice([0, fmt.sign_bit])
        return sign | (exponent & (fmt.infinity)) | mantissa
    return generator.getrandbits(fmt.width)


def operand_pairs(fmt, count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        a = random_operand(generator, fmt)
        yield a, random_operand(generator, fmt, near=a)


def exact(fmt, bits):
    integer, exponent = signed_value(fmt, bits)
    return Fraction(integer) * Fraction(2) ** exponent


class HostComparison(unittest.TestCase):

    def test_fp64_against_host(self):
        for a, b in operand_pairs(FP64, 20000, 1):
            x, y = (struct.unpack("<d", struct.pack("<Q", v))[0] for v in (a, b))
            host = struct.unpack("<Q", struct.pack("<d", x + y))[0]
            got = add(FP64, a, b)
            if is_nan(FP64, host):
                self.assertEqual(got, FP64.quiet_nan)
            else:
                self.assertEqual(got, host, f"{a:016x} + {b:016x}")

    @unittest.skipIf(numpy is None, "numpy not installed")
    def test_fp32_against_numpy(self):
        pairs = list(operand_pairs(FP32, 20000, 2))
        left = numpy.array([a for a, _ in pairs], dtype=numpy.uint32).view(numpy.float32)
        right = numpy.array([b for _, b in pairs], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            host = (left + right).view(numpy.uint32)
        for (a, b), expected in zip(pairs, host.tolist()):
            got = add(FP32, a, b)
            if is_nan(FP32, expected):
                self.assertEqual(got, FP32.quiet_nan)
            else:
                self.assertEqual(got, expected, f"{a:08x} + {b:08x}")


class TwoSumExactness(unittest.TestCase):

    def test_error_is_exact(self):
        for fmt, seed in ((FP64, 3), (FP32, 4)):
            for a, b in operand_pairs(fmt, 5000, seed):
                s = add(fmt, a, b)
                if not (is_finite(fmt, a) and is_finite(fmt, b) and is_finite(fmt, s)):
                    continue
                e = sum_error(fmt, a, b, s)
                self.assertEqual(exact(fmt, s) + exact(fmt, e), exact(fmt, a) + exact(fmt, b))
                if exact(fmt, e) == 0:
                    self.assertEqual(e, 0)


if __name__ == "__main__":
    unittest.main()
