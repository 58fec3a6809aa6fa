# -----------------------------------------------------------------------------
# adder.py  Compensated update and drain renormalization
# -----------------------------------------------------------------------------

from model.fp import FP32, FP64, add, canonical, is_finite, join_lanes, lane, sum_error

ZERO_PAIR = (0, 0)


def update_lane(fmt, high, low, addend):
    # A: two-sum of high word and addend
    s = add(fmt, high, addend)
    if not is_finite(fmt, s):
        return s, 0
    e = sum_error(fmt, high, addend, s)

    # B: fold error into low word
    t = add(fmt, low, e)

    # C: renormalize
    new_high = add(fmt, s, t)
    if not is_finite(fmt, new_high):
        return new_high, 0
    return new_high, sum_error(fmt, s, t, new_high)


def renormalize_lane(fmt, high, low):
    if not is_finite(fmt, high):
        return canonical(fmt, high), 0
    s = add(fmt, high, low)
    if not is_finite(fmt, s):
        return s, 0
    return s, sum_error(fmt, high, low, s)


# -----------------------------------------------------------------------------
# 64-bit words
# -----------------------------------------------------------------------------

def _per_word(function, fp64, *words):
    if fp64:
        return function(FP64, *words)
    lanes = [function(FP32, *(lane(word, index) for word in words)) for index in (0, 1)]
    return (join_lanes(lanes[0][0], lanes[1][0]),
            join_lanes(lanes[0][1], lanes[1][1]))


def update_word(fp64, high, low, addend):
    return _per_word(update_lane, fp64, high, low, addend)


def renormalize_word(fp64, high, low):
    return _per_word(renormalize_lane, fp64, high, low)
