# ----------------------------------------------------------------------------
# arith_r2.py : arithmetic added by engine revision 2
# ----------------------------------------------------------------------------
"""Operations of engine revision 2 that revision 1 does not have."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import arith  # noqa: E402

ONE_WORD       = arith.pack(0, 0, 1 << 17)
MINUS_ONE_WORD = arith.pack(0, 0, -(1 << 17))


# ----------------------------------------------------------------------------
# Exact compare
# ----------------------------------------------------------------------------
def real_value(word):
    """(mantissa, exponent) of the real part, for exact comparison."""
    exponent, _, field0 = arith.unpack(word)
    return field0, exponent


def exact_greater(a, b):
    """True when Re(a) > Re(b), compared without truncation."""
    ma, ea = real_value(a)
    mb, eb = real_value(b)
    low = min(ea, eb)
    return (ma << (ea - low)) > (mb << (eb - low))


# ----------------------------------------------------------------------------
# Sign operation
# ----------------------------------------------------------------------------
def sign_word(a):
    """ONE, or its negation when the real part is below zero (zero counts as positive)."""
    return MINUS_ONE_WORD if arith.unpack(a)[2] < 0 else ONE_WORD


def tight(word):
    """The same value at the automatic exponent (an exact shift of a rounded word)."""
    exponent, field1, field0 = arith.unpack(word)
    return arith.normalise(field0 << 17, field1 << 17, exponent)[0]


# ----------------------------------------------------------------------------
# Lane products
# ----------------------------------------------------------------------------
def aligned_product(a, b, accumulator_exponent, conjugate_a=False, conjugate_b=False):
    """Exact product of two words aligned to the accumulator exponent (truncation)."""
    pair = arith.complex_multiply(a, b, conjugate_a, conjugate_b)
    return arith.align_pair(pair, accumulator_exponent, arith.product_exponent(a, b))


def preload(word, accumulator_exponent):
    """Bank or register word taken as word * 1 into an accumulator."""
    pair = arith.complex_multiply(word, ONE_WORD)
    return arith.align_pair(pair, accumulator_exponent, arith.unpack(word)[0])


def add_pairs(*pairs):
    real = 0
    imaginary = 0
    for pair_real, pair_imaginary in pairs:
        real = arith.wrap(real + pair_real, arith.ACCUMULATOR_BITS)
        imaginary = arith.wrap(imaginary + pair_imaginary, arith.ACCUMULATOR_BITS)
    return real, imaginary


def negate_pair(pair):
    return -pair[0], -pair[1]
