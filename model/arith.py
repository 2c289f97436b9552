# ----------------------------------------------------------------------------
# arith.py : bit-exact arithmetic of the block
# ----------------------------------------------------------------------------
"""Bit-exact definition of every arithmetic operation of the block.

The RTL of the lanes, the reduction tree, the rotation unit and the angle unit
matches these functions bit for bit. Values are Python integers throughout.
A word value is m * 2**(E - 17) for a 19-bit field m and its 8-bit exponent E.
"""

import math
import sys

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
FIELD_BITS           = 19
WORD_BITS            = 46
FIELD_MIN            = -(1 << 18)
FIELD_MAX            = (1 << 18) - 1
EXPONENT_MIN         = -128
EXPONENT_MAX         = 127
ZERO_EXPONENT        = EXPONENT_MIN
PRODUCT_BITS         = 39
ACCUMULATOR_BITS     = 48

# tridiagonal registers of the rotation unit
TRIDIAGONAL_ORDER    = 16
TRIDIAGONAL_BITS     = 26
CHASE_FRACTION       = 12
PAIR_BITS            = 27 + CHASE_FRACTION
PAIR_MANTISSA_BITS   = 20
COEFFICIENT_FRACTION = 22
SQUARE_FRACTION      = 23
DEFLATION_SHIFT      = 17
DEFLATION_FLOOR      = 4

# column exponent bound
DIAGONAL_FLOOR_SHIFT = 12

# angle unit
CORDIC_ITERATIONS    = 18
CORDIC_BITS          = 24
CORDIC_GUARD         = 3
ANGLE_GUARD          = 6
ANGLE_BITS           = 16 + ANGLE_GUARD


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def wrap(value, bits):
    """Two's complement wrap of value to a signed width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def signed_width(value):
    """Smallest two's complement width that holds value."""
    if value >= 0:
        return value.bit_length() + 1
    return (~value).bit_length() + 1


def round_shift(value, shift):
    """value * 2**-shift rounded to nearest, ties to even.

    A negative shift is an exact left shift.
    """
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value, bits):
    """Clip to a signed width; returns (value, saturated)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def pack(exponent, field1, field0):
    """46-bit word: exponent 45:38, field1 37:19, field0 18:0."""
    assert EXPONENT_MIN <= exponent <= EXPONENT_MAX
    assert FIELD_MIN <= field1 <= FIELD_MAX
    assert FIELD_MIN <= field0 <= FIELD_MAX
    return (to_unsigned(exponent, 8) << 38) | (to_unsigned(field1, 19) << 19) | to_unsigned(field0, 19)


def unpack(word):
    """Returns (exponent, field1, field0) of a 46-bit word."""
    assert 0 <= word < (1 << WORD_BITS)
    return wrap(word >> 38, 8), wrap(word >> 19, 19), wrap(word, 19)


def word(real, imaginary=0, exponent=0):
    """Word of one complex entry: field0 real, field1 imaginary."""
    return pack(exponent, imaginary, real)


def zero_word():
    return pack(ZERO_EXPONENT, 0, 0)


def word_float(packed):
    """Complex float of a word, for accuracy checks only."""
    exponent, field1, field0 = unpack(packed)
    return complex(math.ldexp(field0, exponent - 17), math.ldexp(field1, exponent - 17))


def sample_word(sample_i, sample_q):
    """Loader word of one channel: 16-bit samples in 19-bit fields, exponent 0."""
    return pack(0, sample_q, sample_i)


# ----------------------------------------------------------------------------
# Lane: multiply, align, accumulate
# ----------------------------------------------------------------------------
def complex_multiply(a, b, conjugate_a=False, conjugate_b=False):
    """Exact product of two words' fields; returns (real, imaginary), 39 bits each.

    Conjugation negates the imaginary product terms, so it never overflows.
    """
    _, a_imaginary, a_real = unpack(a)
    _, b_imaginary, b_real = unpack(b)
    if conjugate_a:
        a_imaginary = -a_imaginary
    if conjugate_b:
        b_imaginary = -b_imaginary
    real = a_real * b_real - a_imaginary * b_imaginary
    imaginary = a_real * b_imaginary + a_imaginary * b_real
    assert signed_width(real) <= PRODUCT_BITS and signed_width(imaginary) <= PRODUCT_BITS
    return real, imaginary


def product_exponent(a, b):
    """Exponent of an exact product: its value is P * 2**(Ep - 34)."""
    return unpack(a)[0] + unpack(b)[0]


def align(product, shift):
    """Arithmetic right shift of a 39-bit product part into the 48-bit accumulator.

    shift = Eacc - Ep must be at least 0; the program never issues less.
    """
    if shift < 0:
        raise ValueError("alignment shift below zero: accumulator exponent under product exponent")
    return product >> min(shift, 63)


def align_pair(pair, accumulator_exponent, exponent_of_product):
    shift = accumulator_exponent - exponent_of_product
    return align(pair[0], shift), align(pair[1], shift)


ACCUMULATE_HOLD     = 0
ACCUMULATE_LOAD     = 1
ACCUMULATE_ADD      = 2
ACCUMULATE_SUBTRACT = 3


def accumulate(accumulator, value, operation):
    """One accumulator part after hold, load, add or subtract, wrapping at 48 bits."""
    if operation == ACCUMULATE_HOLD:
        return accumulator
    if operation == ACCUMULATE_LOAD:
        return wrap(value, ACCUMULATOR_BITS)
    if operation == ACCUMULATE_ADD:
        return wrap(accumulator + value, ACCUMULATOR_BITS)
    if operation == ACCUMULATE_SUBTRACT:
        return wrap(accumulator - value, ACCUMULATOR_BITS)
    raise ValueError("unknown accumulate operation")


def reduce_lanes(values):
    """Reduction tree: sum of the lanes' aligned parts, wrapping at 48 bits."""
    total = 0
    for value in values:
        total = wrap(total + value, ACCUMULATOR_BITS)
    return total


# ----------------------------------------------------------------------------
# Normaliser
# ----------------------------------------------------------------------------
def automatic_exponent(real, imaginary, accumulator_exponent):
    """Smallest exponent at which both parts, before rounding, fit in 18 bits.

    An all-zero accumulator takes the lowest exponent. The result is clamped
    to the exponent range.
    """
    if real == 0 and imaginary == 0:
        return ZERO_EXPONENT
    width = max(signed_width(real), signed_width(imaginary))
    return clamp(accumulator_exponent + width - 35, EXPONENT_MIN, EXPONENT_MAX)


def normalise(real, imaginary, accumulator_exponent, output_exponent=None):
    """Accumulator value (real, imaginary) * 2**(Eacc - 34) to a word.

    Rounds to nearest even and saturates each field to 19 bits. With no output
    exponent given the automatic exponent is used. Returns (word, saturated).
    """
    if output_exponent is None:
        output_exponent = automatic_exponent(real, imaginary, accumulator_exponent)
    assert EXPONENT_MIN <= output_exponent <= EXPONENT_MAX
    shift = output_exponent - accumulator_exponent + 17
    field0, saturated0 = saturate(round_shift(real, shift), FIELD_BITS)
    field1, saturated1 = saturate(round_shift(imaginary, shift), FIELD_BITS)
    return pack(output_exponent, field1, field0), saturated0 or saturated1


def normalise_shift(accumulator_exponent, output_exponent):
    """Right shift that the normaliser applies, clamped as in the RTL (-19..49)."""
    return clamp(output_exponent - accumulator_exponent + 17, -19, 49)


# ----------------------------------------------------------------------------
# Scalar operations of the rotation unit
# ----------------------------------------------------------------------------
def _aligned_parts(a, b):
    """Real and imaginary parts of a and b at the larger exponent, as in addition."""
    a_exponent, a_imaginary, a_real = unpack(a)
    b_exponent, b_imaginary, b_real = unpack(b)
    exponent = max(a_exponent, b_exponent)
    a_shift = min(exponent - a_exponent, 63)
    b_shift = min(exponent - b_exponent, 63)
    return ((a_real << 17) >> a_shift, (a_imaginary << 17) >> a_shift,
            (b_real << 17) >> b_shift, (b_imaginary << 17) >> b_shift, exponent)


def scalar_multiply(a, b, conjugate_a=False, conjugate_b=False):
    """Complex (or real) product of two words, normalised automatically."""
    real, imaginary = complex_multiply(a, b, conjugate_a, conjugate_b)
    return normalise(real, imaginary, product_exponent(a, b))


def scalar_add(a, b, subtract=False):
    """a + b or a - b.

    Each operand is placed in an accumulator at the larger exponent (field
    times 2**17, arithmetic right shift by the exponent difference), the two
    are added exactly and the sum is normalised automatically.
    """
    a_real, a_imaginary, b_real, b_imaginary, exponent = _aligned_parts(a, b)
    if subtract:
        b_real = -b_real
        b_imaginary = -b_imaginary
    return normalise(a_real + b_real, a_imaginary + b_imaginary, exponent)


def scalar_negate(a):
    """Negation of both fields; -2**18 saturates."""
    exponent, field1, field0 = unpack(a)
    field0, saturated0 = saturate(-field0, FIELD_BITS)
    field1, saturated1 = saturate(-field1, FIELD_BITS)
    return pack(exponent, field1, field0), saturated0 or saturated1


def scalar_conjugate(a):
    exponent, field1, field0 = unpack(a)
    field1, saturated = saturate(-field1, FIELD_BITS)
    return pack(exponent, field1, field0), saturated


def scalar_real(a):
    """Real part: field1 cleared."""
    exponent, _, field0 = unpack(a)
    return pack(exponent, 0, field0), False


def scalar_scale(a, power):
    """a * 2**power, through the normaliser (power in -128..127)."""
    exponent, field1, field0 = unpack(a)
    return normalise(field0 << 17, field1 << 17, exponent + power)


def scalar_renormalise(a, exponent):
    """a at a given exponent: fields rounded to nearest even and saturated."""
    word_exponent, field1, field0 = unpack(a)
    return normalise(field0 << 17, field1 << 17, word_exponent, exponent)


def scalar_magnitude_squared(a):
    """re**2 + im**2 as a real word."""
    real, _ = complex_multiply(a, a, conjugate_b=True)
    return normalise(real, 0, 2 * unpack(a)[0])


def scalar_compare(a, b):
    """Sign of re(a) - re(b) as the adder forms it: -1, 0 or 1.

    The operand with the smaller exponent is truncated by its alignment, so two
    values closer than that truncation compare equal.
    """
    a_real, _, b_real, _, _ = _aligned_parts(a, b)
    difference = a_real - b_real
    return (difference > 0) - (difference < 0)


def scalar_maximum(a, b):
    """Word with the larger real part; a on a tie."""
    return (b if scalar_compare(b, a) > 0 else a), False


# ----------------------------------------------------------------------------
# Reciprocal square root and reciprocal
# ----------------------------------------------------------------------------
def _rsqrt_table():
    """Seed, slope and curvature of 128 segments of [1, 4).

    Segment i < 64 covers [1 + i/64, 1 + (i+1)/64), segment i >= 64 covers
    [2 + (i-64)/32, 2 + (i-63)/32). With y0 = 1/sqrt(m) at the segment's
    midpoint m, the entries are y0 at 2**24, y0**3/2 at 2**25 and
    3*y0**5/8 at 2**19, each rounded to nearest even.
    """
    seeds = []
    slopes = []
    curvatures = []
    for index in range(128):
        if index < 64:
            numerator = 2 * (64 + index) + 1
            power = 7
        else:
            numerator = 2 * (64 + (index - 64)) + 1
            power = 6
        # y0 = sqrt(2**power / numerator); every term is formed from the exact
        # root at 2**60 and rounded once
        root = math.isqrt((1 << (120 + power)) // numerator)
        seeds.append(round_shift(root, 36))
        slopes.append(round_shift(root ** 3, 3 * 60 - 24))
        curvatures.append(round_shift(3 * root ** 5, 5 * 60 - 16))
    return seeds, slopes, curvatures


RSQRT_SEEDS, RSQRT_SLOPES, RSQRT_CURVATURES = _rsqrt_table()


def rsqrt_segment(operand):
    """Table index and signed offset from the midpoint of a U2.22 operand in [1, 4)."""
    assert (1 << 22) <= operand < (1 << 24)
    if operand >> 23:
        return 64 + ((operand >> 17) & 63), (operand & 0x1FFFF) - (1 << 16)
    return (operand >> 16) & 63, (operand & 0xFFFF) - (1 << 15)


def rsqrt_core(operand):
    """1/sqrt of a U2.22 operand in [1, 4), as U1.23 (truncated).

    With h the operand's offset from its segment's midpoint, the result is the
    seed corrected to second order, y0 * (1 + r/2 + 3r**2/8) with
    r = -h * y0**2, which is y0 - (y0**3/2) h + (3 y0**5/8) h**2. All three
    coefficients come from the table; h**2 is formed from h truncated to
    2**-18 and taken to 2**-28 (truncated).
    """
    index, offset = rsqrt_segment(operand)
    offset_square = ((offset >> 4) * (offset >> 4)) >> 8
    total = ((RSQRT_SEEDS[index] << 23)
             - RSQRT_SLOPES[index] * offset
             + RSQRT_CURVATURES[index] * offset_square)
    return total >> 24


def _rsqrt_operand(mantissa, exponent):
    """Operand in [1, 4) and even power te with value = operand * 2**te."""
    position = mantissa.bit_length() - 1
    power = position + exponent - 17
    if power & 1:
        return mantissa << (23 - position), power - 1
    return mantissa << (22 - position), power


def scalar_rsqrt(a):
    """1/sqrt of the real part of a word; zero or negative in gives zero out."""
    exponent, _, mantissa = unpack(a)
    if mantissa <= 0:
        return zero_word(), False
    operand, power = _rsqrt_operand(mantissa, exponent)
    y = rsqrt_core(operand)
    return normalise(y, 0, 11 - power // 2)


def scalar_reciprocal(a):
    """1/x of the real part of a word as the square of its 1/sqrt.

    Zero or negative in gives zero out.
    """
    exponent, _, mantissa = unpack(a)
    if mantissa <= 0:
        return zero_word(), False
    operand, power = _rsqrt_operand(mantissa, exponent)
    y = rsqrt_core(operand)
    return normalise(y * y, 0, -12 - power)


# ----------------------------------------------------------------------------
# Column exponent bound
# ----------------------------------------------------------------------------
def exponent_bound(maximum_diagonal, column_diagonal):
    """Exponent of column j from |a(i,j)| <= sqrt(max a(i,i) * a(j,j)).

    The column's diagonal is first floored at max a(i,i) * 2**-12 (compared
    exactly), so that a zero, negative or tiny diagonal left by rounding still
    leaves room for its column's rounding noise (a column's bound is then at
    least max * 2**-6). With mantissas m1, m2,
    exponents E1, E2 and L the bit length of m1 * m2, the result is the
    smallest E with 2E >= L + E1 + E2 - 34, clamped to the exponent range.
    A maximum of zero or less gives the zero exponent.
    """
    maximum_exponent, _, maximum_mantissa = unpack(maximum_diagonal)
    if maximum_mantissa <= 0:
        return ZERO_EXPONENT
    column_exponent, _, column_mantissa = unpack(column_diagonal)
    floor_exponent = maximum_exponent - DIAGONAL_FLOOR_SHIFT
    column_value = column_mantissa << max(column_exponent - floor_exponent, 0)
    floor_value = maximum_mantissa << max(floor_exponent - column_exponent, 0)
    if column_mantissa <= 0 or column_value < floor_value:
        column_mantissa = maximum_mantissa
        column_exponent = floor_exponent
    length = (maximum_mantissa * column_mantissa).bit_length()
    total = length + maximum_exponent + column_exponent - 34
    return clamp(-((-total) // 2), EXPONENT_MIN, EXPONENT_MAX)


# ----------------------------------------------------------------------------
# Tridiagonal registers and the Givens datapath
# ----------------------------------------------------------------------------
def tridiagonal_load(packed, common_exponent):
    """Real part of a word as a 26-bit register at the common exponent ET.

    Register value is D * 2**(ET - 25). Rounded to nearest even and saturated.
    Returns (register, saturated).
    """
    exponent, _, mantissa = unpack(packed)
    value = round_shift(mantissa, common_exponent - exponent - 8)
    return saturate(value, TRIDIAGONAL_BITS)


def tridiagonal_store(register, common_exponent):
    """Register as a real word, normalised automatically."""
    return normalise(register, 0, common_exponent + 9)


def common_exponent_for(exponents):
    """ET for a tridiagonal whose words have the given exponents.

    Every entry is below 2**(Emax + 1), the 2-norm below 2**(Emax + 3), and a
    shifted first element below 2**(Emax + 4), so ET = Emax + 4 keeps all of
    them inside 26 bits (and 27 for the shifted pair).
    """
    return clamp(max(exponents) + 4, EXPONENT_MIN + 4, EXPONENT_MAX)


def normalise_pair(x, z):
    """Common left shift of (x, z) and their top 20 bits.

    x and z are the chase values, 39-bit with 12 fraction bits below the
    register step. k is the largest shift at which both still fit in 39 bits.
    The normalised parts are the 20 most significant bits (truncated), Q1.19.
    When both are zero the pair is taken as (1/2, 0) with k = 39, which gives
    the identity rotation and a root of zero. Returns (x_hat, z_hat, k).
    """
    assert signed_width(x) <= PAIR_BITS and signed_width(z) <= PAIR_BITS
    if x == 0 and z == 0:
        return 1 << 18, 0, PAIR_BITS
    width = max(signed_width(x), signed_width(z))
    shift = PAIR_BITS - width
    drop = PAIR_BITS - PAIR_MANTISSA_BITS
    return (x << shift) >> drop, (z << shift) >> drop, shift


def pair_rsqrt(x_hat, z_hat):
    """Squared norm and 1/sqrt of a normalised pair.

    n = x_hat**2 + z_hat**2 is exact (U2.38, in [1/4, 2]). When n < 1 it is
    multiplied by 4 and the result by 2. Returns (n, y_hat) with y_hat U2.23.
    """
    norm = x_hat * x_hat + z_hat * z_hat
    if norm < (1 << 38):
        operand = (norm << 2) >> 16
        return norm, rsqrt_core(operand) << 1
    return norm, rsqrt_core(norm >> 16)


def pair_root(norm, y_hat, shift):
    """sqrt(x**2 + z**2) of the pair that normalise_pair shifted by k, in register steps.

    The root of the normalised pair is n * y_hat with n truncated to U2.22; it is
    shifted back by k and rounded to nearest even.
    """
    return round_shift((norm >> 16) * y_hat, 45 - 26 + shift)


def givens_coefficients(x_hat, z_hat, y_hat):
    """c and s (Q2.22) and y_hat**2 (U3.23), each rounded to nearest even."""
    cosine = round_shift(x_hat * y_hat, 19 + 23 - COEFFICIENT_FRACTION)
    sine = round_shift(z_hat * y_hat, 19 + 23 - COEFFICIENT_FRACTION)
    square = round_shift(y_hat * y_hat, 23)
    return cosine, sine, square


def lane_coefficient_word(cosine, sine):
    """c and s for the lanes: fields at exponent 0 (c in field0, s in field1)."""
    field0, _ = saturate(round_shift(cosine, COEFFICIENT_FRACTION - 17), FIELD_BITS)
    field1, _ = saturate(round_shift(sine, COEFFICIENT_FRACTION - 17), FIELD_BITS)
    return pack(0, field1, field0)


def _register(value):
    """Check that a tridiagonal result fits its 26-bit register."""
    assert signed_width(value) <= TRIDIAGONAL_BITS, "tridiagonal register overflow"
    return value


class Tridiagonal:
    """Registers d[0..15], e[0..14] of the rotation unit, all at one exponent."""

    def __init__(self, diagonal, off_diagonal, common_exponent):
        assert len(diagonal) == TRIDIAGONAL_ORDER and len(off_diagonal) == TRIDIAGONAL_ORDER - 1
        self.d = [_register(value) for value in diagonal]
        self.e = [_register(value) for value in off_diagonal]
        self.common_exponent = common_exponent
        self.high = TRIDIAGONAL_ORDER - 1
        self.low = 0
        self.position = 0
        self.x = 0
        self.z = 0
        self.tests = 0

    # ------------------------------------------------------------------------
    # Deflation and block search
    # ------------------------------------------------------------------------
    def deflation_test(self, index):
        """True when e[index] is negligible: |e| <= 4 or |e| <= (|d_k| + |d_k+1|) >> 17."""
        magnitude = abs(self.e[index])
        if magnitude <= DEFLATION_FLOOR:
            return True
        return magnitude <= (abs(self.d[index]) + abs(self.d[index + 1])) >> DEFLATION_SHIFT

    def find_block(self, high):
        """Scan from the bottom for the lowest unreduced block.

        Starting at e[high-1] and moving up, every negligible entry met is
        cleared. Returns (low, high) of the block, or None when the scan
        reaches the top (the matrix is diagonal). Entries above the block are
        tested by later scans, which see them unchanged.
        """
        self.tests = 0
        while high > 0:
            self.tests += 1
            if self.e[high - 1] != 0 and not self.deflation_test(high - 1):
                break
            self.e[high - 1] = 0
            high -= 1
        if high == 0:
            return None
        low = high - 1
        while low > 0:
            self.tests += 1
            if self.e[low - 1] == 0 or self.deflation_test(low - 1):
                self.e[low - 1] = 0
                break
            low -= 1
        return low, high

    # ------------------------------------------------------------------------
    # Wilkinson shift
    # ------------------------------------------------------------------------
    def wilkinson_shift(self, high):
        """Eigenvalue of the trailing 2x2 nearer to d[high].

        mu = ((a + c) - sign(a - c) * sqrt((a - c)**2 + (2b)**2)) / 2 with
        a = d[high-1], b = e[high-1], c = d[high], sign(0) = +1. The root is
        n * y of the normalised pair, shifted back and rounded to nearest even.
        """
        a = self.d[high - 1]
        b = self.e[high - 1]
        c = self.d[high]
        difference = a - c
        x_hat, z_hat, shift = normalise_pair(difference << CHASE_FRACTION, (2 * b) << CHASE_FRACTION)
        norm, y_hat = pair_rsqrt(x_hat, z_hat)
        root = pair_root(norm, y_hat, shift)
        if difference >= 0:
            total = a + c - root
        else:
            total = a + c + root
        return round_shift(total, 1)

    # ------------------------------------------------------------------------
    # One rotation of the bulge chase
    # ------------------------------------------------------------------------
    def rotation(self, index, x, z, low, high):
        """Rotation of rows and columns index, index+1 that zeroes z against x.

        x and z carry 12 fraction bits below the register step: d[low] - mu and
        e[low] for the first rotation of a chase, then the previous rotation's
        e[index] and bulge before their rounding to the register. Updates the
        registers and returns (c, s, next_x, next_z) with c and s in Q2.22.
        """
        x_hat, z_hat, shift = normalise_pair(x, z)
        norm, y_hat = pair_rsqrt(x_hat, z_hat)
        cosine, sine, square = givens_coefficients(x_hat, z_hat, y_hat)

        a = self.d[index]
        b = self.e[index]
        c = self.d[index + 1]
        first = round_shift(x_hat * a + z_hat * b, 19)
        second = round_shift(x_hat * b + z_hat * c, 19)
        diagonal_term = round_shift(x_hat * first + z_hat * second, 19)
        off_term = round_shift(x_hat * second - z_hat * first, 19)
        assert signed_width(first) <= 27 and signed_width(second) <= 27
        assert signed_width(diagonal_term) <= 28 and signed_width(off_term) <= 28

        new_diagonal = _register(round_shift(square * diagonal_term, SQUARE_FRACTION))
        self.d[index] = new_diagonal
        self.d[index + 1] = _register(a + c - new_diagonal)
        self.e[index] = _register(round_shift(square * off_term, SQUARE_FRACTION))
        next_x = round_shift(square * off_term, SQUARE_FRACTION - CHASE_FRACTION)
        if index > low:
            self.e[index - 1] = _register(pair_root(norm, y_hat, shift))
        next_z = 0
        if index + 1 < high:
            following = self.e[index + 1]
            next_z = round_shift(sine * following, COEFFICIENT_FRACTION - CHASE_FRACTION)
            self.e[index + 1] = _register(round_shift(cosine * following, COEFFICIENT_FRACTION))
        return cosine, sine, next_x, next_z

    # ------------------------------------------------------------------------
    # Sweep control as the unit runs it
    # ------------------------------------------------------------------------
    def begin_sweep(self):
        """Block search from the last high index, then the shift of the block.

        Sets low, high, the chase position and the chase values (x, z) and
        returns the number of rotations of the sweep, or 0 when the matrix is
        diagonal (nothing is changed then but the cleared entries).
        """
        block = self.find_block(self.high)
        if block is None:
            self.high = 0
            self.low = 0
            self.position = 0
            return 0
        self.low, self.high = block
        shift = self.wilkinson_shift(self.high)
        self.position = self.low
        self.x = (self.d[self.low] - shift) << CHASE_FRACTION
        self.z = self.e[self.low] << CHASE_FRACTION
        return self.high - self.low

    def givens(self):
        """Next rotation of the current sweep; returns (index, c, s)."""
        assert self.low <= self.position < self.high
        index = self.position
        cosine, sine, self.x, self.z = self.rotation(index, self.x, self.z, self.low, self.high)
        self.position += 1
        return index, cosine, sine

    def sweep(self):
        """begin_sweep and every rotation of it; returns the rotations, or None."""
        count = self.begin_sweep()
        if count == 0:
            return None
        return [self.givens() for _ in range(count)]


# ----------------------------------------------------------------------------
# Source selection
# ----------------------------------------------------------------------------
def select_sources(eigenvalues, threshold, source_limit):
    """Count and order of the signal eigenvalues (26-bit registers).

    An eigenvalue counts when lambda * 65536 >= lambda_max * T and lambda > 0.
    The count is at most min(limit, 4). The chosen indices are the largest
    eigenvalues, descending, ties to the lower index.
    """
    order = sorted(range(len(eigenvalues)), key=lambda index: (-eigenvalues[index], index))
    largest = eigenvalues[order[0]]
    limit = min(source_limit, 4)
    chosen = []
    for index in order:
        value = eigenvalues[index]
        if len(chosen) >= limit:
            break
        if value <= 0 or (value << 16) < largest * threshold:
            break
        chosen.append(index)
    return chosen


# ----------------------------------------------------------------------------
# CORDIC phase
# ----------------------------------------------------------------------------
# atan(2**-i) * 2**21 / pi, rounded; a full turn is 2**22 units (16-bit code,
# six guard bits)
CORDIC_ANGLES = [
    524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
    2608, 1304, 652, 326, 163, 81, 41, 20,
    10, 5,
]


def cordic_phase(packed):
    """Phase of a complex word as a 16-bit code in units of pi/32768.

    Vectoring CORDIC: both fields are first shifted left together as far as
    they still fit in 19 bits, a word in the left half-plane is turned by pi,
    then 18 micro-rotations on 24-bit x and y (fields times 8) drive y to 0 while
    the angle accumulates in 22 bits. The code is the angle rounded to nearest
    even at 16 bits, modulo 2**16. A zero word gives code 0.
    """
    _, imaginary, real = unpack(packed)
    if real == 0 and imaginary == 0:
        return 0
    shift = FIELD_BITS - max(signed_width(real), signed_width(imaginary))
    real <<= shift
    imaginary <<= shift
    if real < 0:
        x = -real
        y = -imaginary
        angle = 1 << (ANGLE_BITS - 1)
    else:
        x = real
        y = imaginary
        angle = 0
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += CORDIC_ANGLES[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= CORDIC_ANGLES[step]
        assert signed_width(x) <= CORDIC_BITS and signed_width(y) <= CORDIC_BITS
        angle = wrap(angle, ANGLE_BITS)
    return to_unsigned(round_shift(angle, ANGLE_GUARD), 16)


def _check_cordic_angles():
    for step, value in enumerate(CORDIC_ANGLES):
        assert value == round(math.atan(2.0 ** -step) * (1 << (ANGLE_BITS - 1)) / math.pi)


_check_cordic_angles()

# ----------------------------------------------------------------------------
# Generated RTL table
# ----------------------------------------------------------------------------
def rsqrt_table_module():
    """Text of rtl/riftia_rsqrt_table.sv, the seed table as a case statement."""
    lines = [
        "// " + "-" * 76,
        "// riftia_rsqrt_table.sv : 1/sqrt seed table (generated by model/arith.py)",
        "// " + "-" * 76,
        "",
        "module riftia_rsqrt_table (",
        "  input  logic [6:0]  index,",
        "  output logic [23:0] seed,",
        "  output logic [23:0] slope,",
        "  output logic [17:0] curvature",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(128):
        label = "7'd%d:" % index if index < 127 else "default:"
        lines.append("      %-9s {seed, slope, curvature} = {24'd%d, 24'd%d, 18'd%d};"
                     % (label, RSQRT_SEEDS[index], RSQRT_SLOPES[index], RSQRT_CURVATURES[index]))
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--rsqrt-table":
        with open(sys.argv[2], "w") as handle:
            handle.write(rsqrt_table_module())
    else:
        sys.exit("usage: arith.py --rsqrt-table rtl/riftia_rsqrt_table.sv")
