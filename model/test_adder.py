# -----------------------------------------------------------------------------
# test_adder.py  Properties of accumulated pairs
# -----------------------------------------------------------------------------

import random
import unittest
from fractions import Fraction

from model.adder import renormalize_lane, update_lane, update_word
from model.fp import FP32, FP64, add, is_finite, is_nan, round_nearest_even, signed_value, sum_error
from model.test_fp import exact, random_operand


def ulp(fmt, bits):
    _, exponent = signed_value(fmt, bits)
    return Fraction(2) ** exponent


def fast_two_sum(fmt, high, low):
    s = add(fmt, high, low)
    z = add(fmt, s, high ^ fmt.sign_bit)
    return s, add(fmt, low, z ^ fmt.sign_bit)


def random_addend(generator, fmt, previous):
    if generator.random() < 0.02:
        return random_operand(generator, fmt)
    exponent = generator.randint(-fmt.fraction_bits - 4, 4)
    value = Fraction(generator.getrandbits(fmt.fraction_bits + 1), 1 << fmt.fraction_bits)
    value *= Fraction(2) ** exponent
    if generator.random() < 0.5:
        value = -value
    if previous is not None and generator.random() < 0.2:
        value -= exact(fmt, previous)
    return to_bits(fmt, value)


def to_bits(fmt, value):
    if value == 0:
        return 0
    exponent = abs(value).numerator.bit_length() - value.denominator.bit_length()
    exponent -= fmt.fraction_bits + 2
    return round_nearest_even(fmt, round(value / Fraction(2) ** exponent), exponent)


class StoredPairs(unittest.TestCase):

    def walk(self, fmt, seed, steps):
        generator = random.Random(seed)
        for _ in range(steps // 40):
            high, low = 0, 0
            for _ in range(40):
                addend = random_addend(generator, fmt, high if is_finite(fmt, high) else None)
                s = add(fmt, high, addend)
                new_high, new_low = update_lane(fmt, high, low, addend)
                yield (high, low, addend, s), (new_high, new_low)
                high, low = new_high, new_low

    def test_invariants(self):
        for fmt, seed in ((FP64, 5), (FP32, 6)):
            for (high, low, addend, s), (new_high, new_low) in self.walk(fmt, seed, 8000):
                case = f"{fmt.name} ({high:x}, {low:x}) + {addend:x}"
                with self.subTest(case):
                    if not is_finite(fmt, new_high):
                        self.assertEqual(new_low, 0)
                        if is_nan(fmt, new_high):
                            self.assertEqual(new_high, fmt.quiet_nan)
                        continue

                    # Rows start at +0 and the exact error of a zero sum is +0.
                    self.assertNotEqual(new_high, fmt.sign_bit)
                    self.assertNotEqual(new_low, fmt.sign_bit)
                    self.assertLessEqual(abs(exact(fmt, new_low)), ulp(fmt, new_high) / 2)

                    # The literal fast two-sum in C agrees with the exact error.
                    t = add(fmt, low, sum_error(fmt, high, addend, s))
                    self.assertEqual(fast_two_sum(fmt, s, t), (new_high, new_low))

                    # The drain gives every stored pair back unchanged.
                    self.assertEqual(renormalize_lane(fmt, new_high, new_low), (new_high, new_low))
                    self.assertEqual(fast_two_sum(fmt, new_high, new_low), (new_high, new_low))

    def test_accuracy(self):
        for fmt, seed in ((FP64, 7), (FP32, 8)):
            u = Fraction(1, 1 << (fmt.fraction_bits + 1))
            smallest = Fraction(2) ** fmt.min_quantum
            generator = random.Random(seed)
            for _ in range(50):
                high, low, total, largest = 0, 0, Fraction(0), Fraction(0)
                steps = 100
                for _ in range(steps):
                    addend = random_addend(generator, fmt, high)
                    if not is_finite(fmt, addend):
                        continue
                    high, low = update_lane(fmt, high, low, addend)
                    total += exact(fmt, addend)
                    largest = max(largest, abs(total), abs(exact(fmt, high)))
                error = abs(exact(fmt, high) + exact(fmt, low) - total)
                self.assertLessEqual(error, steps * (4 * u * u * largest + smallest))

    def test_small_terms_kept(self):
        high, low = 0x3FF0000000000000, 0
        tiny = 0x3C30000000000000
        for _ in range(1000):
            high, low = update_word(True, high, low, tiny)
        self.assertEqual(exact(FP64, high) + exact(FP64, low), 1 + Fraction(1000, 1 << 60))


if __name__ == "__main__":
    unittest.main()
