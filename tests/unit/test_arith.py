# ----------------------------------------------------------------------------
# test_arith.py : self-tests of the bit-exact arithmetic model
# ----------------------------------------------------------------------------
import cmath
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import numpy as np

import arith

SEED = 20261221


def random_word(rng, exponent_low=-20, exponent_high=20, full=False):
    limit = (1 << 18) - 1 if full else (1 << 17) - 1
    return arith.pack(rng.randint(exponent_low, exponent_high),
                      rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))


def relative_error(value, reference):
    if reference == 0:
        return abs(value)
    return abs(value - reference) / abs(reference)


# ----------------------------------------------------------------------------
# Words and rounding
# ----------------------------------------------------------------------------
def test_pack_round_trip():
    rng = random.Random(SEED)
    for _ in range(2000):
        exponent = rng.randint(-128, 127)
        field1 = rng.randint(-(1 << 18), (1 << 18) - 1)
        field0 = rng.randint(-(1 << 18), (1 << 18) - 1)
        packed = arith.pack(exponent, field1, field0)
        assert 0 <= packed < (1 << 46)
        assert arith.unpack(packed) == (exponent, field1, field0)
    assert arith.pack(-1, -1, -1) == (1 << 46) - 1
    assert arith.pack(1, 0, 0) == 1 << 38


def test_round_shift_is_nearest_even():
    rng = random.Random(SEED)
    for _ in range(5000):
        value = rng.randint(-(1 << 40), 1 << 40)
        shift = rng.randint(-4, 30)
        result = arith.round_shift(value, shift)
        exact = Fraction(value, 1 << shift) if shift >= 0 else Fraction(value << -shift)
        assert abs(result - exact) <= Fraction(1, 2)
        if abs(result - exact) == Fraction(1, 2):
            assert result % 2 == 0
    assert arith.round_shift(5, 1) == 2
    assert arith.round_shift(7, 1) == 4
    assert arith.round_shift(-5, 1) == -2
    assert arith.round_shift(-7, 1) == -4


# ----------------------------------------------------------------------------
# Lane path
# ----------------------------------------------------------------------------
def test_complex_multiply_exact_with_conjugates():
    rng = random.Random(SEED)
    corner = arith.pack(0, -(1 << 18), -(1 << 18))
    for _ in range(2000):
        a = random_word(rng, full=True)
        b = random_word(rng, full=True)
        for conjugate_a in (False, True):
            for conjugate_b in (False, True):
                real, imaginary = arith.complex_multiply(a, b, conjugate_a, conjugate_b)
                _, ai, ar = arith.unpack(a)
                _, bi, br = arith.unpack(b)
                x = complex(ar, -ai if conjugate_a else ai)
                y = complex(br, -bi if conjugate_b else bi)
                assert complex(real, imaginary) == x * y
    real, imaginary = arith.complex_multiply(corner, corner, conjugate_b=True)
    assert real == 1 << 37 and imaginary == 0


def test_align_and_accumulate_wrap():
    assert arith.align(-5, 1) == -3
    assert arith.align(-1, 70) == -1
    assert arith.align(12345, 70) == 0
    top = (1 << 47) - 1
    assert arith.accumulate(top, 1, arith.ACCUMULATE_ADD) == -(1 << 47)
    assert arith.accumulate(7, 3, arith.ACCUMULATE_SUBTRACT) == 4
    assert arith.accumulate(7, 3, arith.ACCUMULATE_LOAD) == 3
    assert arith.accumulate(7, 3, arith.ACCUMULATE_HOLD) == 7
    assert arith.reduce_lanes([1 << 46, 1 << 46, 5]) == -(1 << 47) + 5
    try:
        arith.align(1, -1)
    except ValueError:
        pass
    else:
        raise AssertionError("negative alignment accepted")


def test_normalise_automatic_exponent():
    rng = random.Random(SEED)
    for _ in range(3000):
        width = rng.randint(1, 47)
        real = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        imaginary = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        accumulator_exponent = rng.randint(-60, 60)
        packed, saturated = arith.normalise(real, imaginary, accumulator_exponent)
        exponent, field1, field0 = arith.unpack(packed)
        if real == 0 and imaginary == 0:
            assert exponent == -128 and field0 == 0 and field1 == 0
            continue
        assert not saturated
        shift = exponent - accumulator_exponent + 17
        for part in (real, imaginary):
            truncated = part >> shift if shift >= 0 else part << -shift
            assert -(1 << 17) <= truncated <= (1 << 17) - 1
        if exponent > -128:
            lower = shift - 1
            fits = all(-(1 << 17) <= (part >> lower if lower >= 0 else part << -lower) <= (1 << 17) - 1
                       for part in (real, imaginary))
            assert not fits
        value = complex(real, imaginary) * 2.0 ** (accumulator_exponent - 34)
        step = 2.0 ** (exponent - 17)
        assert abs(arith.word_float(packed) - value) <= step * 0.71


def test_normalise_given_exponent_saturates():
    packed, saturated = arith.normalise(1 << 40, -(1 << 40), 0, -20)
    assert saturated
    assert arith.unpack(packed) == (-20, -(1 << 18), (1 << 18) - 1)
    packed, saturated = arith.normalise(3 << 16, 1 << 16, 0, 0)
    assert not saturated
    assert arith.unpack(packed) == (0, 0, 2)
    packed, saturated = arith.normalise(1, 0, 127, -128)
    assert saturated
    assert arith.normalise_shift(127, -128) == -19
    packed, saturated = arith.normalise(-(1 << 47), 0, -128, 127)
    assert not saturated and arith.unpack(packed)[2] == 0


# ----------------------------------------------------------------------------
# Scalar operations against floats
# ----------------------------------------------------------------------------
def test_scalar_operations_accuracy():
    rng = random.Random(SEED)
    bound = 2.0 ** -16
    for _ in range(2000):
        a = random_word(rng)
        b = random_word(rng)
        fa = arith.word_float(a)
        fb = arith.word_float(b)
        product, _ = arith.scalar_multiply(a, b)
        assert abs(arith.word_float(product) - fa * fb) <= bound * abs(fa * fb) + 1e-300
        product, _ = arith.scalar_multiply(a, b, conjugate_b=True)
        assert abs(arith.word_float(product) - fa * fb.conjugate()) <= bound * abs(fa * fb) + 1e-300
        total, _ = arith.scalar_add(a, b)
        scale = max(abs(fa.real), abs(fa.imag), abs(fb.real), abs(fb.imag))
        assert abs(arith.word_float(total) - (fa + fb)) <= bound * scale * 2
        difference, _ = arith.scalar_add(a, b, subtract=True)
        assert abs(arith.word_float(difference) - (fa - fb)) <= bound * scale * 2
        square, _ = arith.scalar_magnitude_squared(a)
        assert relative_error(arith.word_float(square).real, abs(fa) ** 2) <= bound
        compared = arith.scalar_compare(a, b)
        exact = (fa.real > fb.real) - (fa.real < fb.real)
        assert compared == exact or compared == 0


def test_renormalise():
    packed = arith.pack(3, -5, 1000)
    word, saturated = arith.scalar_renormalise(packed, 5)
    assert not saturated and arith.unpack(word) == (5, -1, 250)
    word, saturated = arith.scalar_renormalise(packed, -8)
    assert saturated and arith.unpack(word)[2] == (1 << 18) - 1


def test_negate_conjugate_saturate():
    corner = arith.pack(3, -(1 << 18), -(1 << 18))
    negated, saturated = arith.scalar_negate(corner)
    assert saturated and arith.unpack(negated) == (3, (1 << 18) - 1, (1 << 18) - 1)
    conjugated, saturated = arith.scalar_conjugate(arith.pack(3, 5, -7))
    assert not saturated and arith.unpack(conjugated) == (3, -5, -7)
    scaled, _ = arith.scalar_scale(arith.pack(3, 5, -7), -2)
    assert arith.word_float(scaled) == arith.word_float(arith.pack(3, 5, -7)) / 4


def test_rsqrt_and_reciprocal():
    rng = random.Random(SEED)
    worst = 0.0
    for operand in range(1 << 22, 1 << 24, 97):
        value = arith.rsqrt_core(operand) / 2.0 ** 23
        worst = max(worst, relative_error(value, 1.0 / math.sqrt(operand / 2.0 ** 22)))
    assert worst < 2.0 ** -21
    for _ in range(3000):
        mantissa = rng.randint(1, (1 << 18) - 1)
        exponent = rng.randint(-100, 100)
        packed = arith.pack(exponent, rng.randint(-1000, 1000), mantissa)
        value = arith.word_float(packed).real
        root, saturated = arith.scalar_rsqrt(packed)
        assert not saturated
        assert relative_error(arith.word_float(root).real, 1.0 / math.sqrt(value)) < 2.0 ** -16.5
        reciprocal, saturated = arith.scalar_reciprocal(packed)
        reference = 1.0 / value
        if 2.0 ** -127 < reference < 2.0 ** 126:
            assert not saturated
            assert relative_error(arith.word_float(reciprocal).real, reference) < 2.0 ** -16
    for zero in (arith.zero_word(), arith.pack(5, 3, 0), arith.pack(5, 0, -3)):
        assert arith.scalar_rsqrt(zero) == (arith.zero_word(), False)
        assert arith.scalar_reciprocal(zero) == (arith.zero_word(), False)


def test_rsqrt_core_range():
    # the scalar rounding of the RTL relies on a root in [2^22, 2^23); the
    # extremes sit at the segment ends
    operands = [1 << 22, (1 << 24) - 1]
    for index in range(64):
        operands += [(1 << 22) + (index << 16), (1 << 22) + ((index + 1) << 16) - 1]
        operands += [(1 << 23) + (index << 17), (1 << 23) + ((index + 1) << 17) - 1]
    for operand in operands:
        assert (1 << 22) <= arith.rsqrt_core(operand) < (1 << 23)


def test_exponent_bound_holds_for_positive_semidefinite():
    rng = random.Random(SEED)
    for _ in range(2000):
        diagonal = [rng.uniform(0.0, 1.0) * 2.0 ** rng.randint(-30, 30) for _ in range(2)]
        coupling = rng.uniform(0.0, 1.0) * math.sqrt(diagonal[0] * diagonal[1])
        words = []
        for value in diagonal:
            mantissa, exponent = math.frexp(value)
            words.append(arith.pack(exponent, 0, int(mantissa * (1 << 17))))
        maximum = words[0] if diagonal[0] >= diagonal[1] else words[1]
        exponent = arith.exponent_bound(maximum, words[1])
        assert coupling <= 2.0 ** exponent * 1.0001
        floored = max(diagonal[1], max(diagonal) * 2.0 ** -arith.DIAGONAL_FLOOR_SHIFT)
        assert exponent <= math.ceil(math.log2(math.sqrt(max(diagonal) * floored))) + 1
    assert arith.exponent_bound(arith.zero_word(), arith.zero_word()) == -128
    floor_only = arith.exponent_bound(arith.pack(10, 0, 1 << 16), arith.pack(0, 0, -5))
    assert floor_only == arith.exponent_bound(arith.pack(10, 0, 1 << 16), arith.pack(10 - arith.DIAGONAL_FLOOR_SHIFT, 0, 1 << 16))


# ----------------------------------------------------------------------------
# Tridiagonal QR
# ----------------------------------------------------------------------------
def random_tridiagonal(rng):
    rank = int(rng.integers(1, 5))
    sources = rng.normal(size=(16, rank)) * 10.0 ** rng.uniform(0.0, 2.0, size=rank)
    matrix = sources @ sources.T + np.eye(16) * 10.0 ** rng.uniform(-4.0, 0.0)
    matrix *= 2.0 ** rng.uniform(-30.0, 30.0) / np.max(np.abs(matrix))
    for step in range(14):
        column = matrix[step + 1:, step].copy()
        norm = np.linalg.norm(column)
        if norm == 0.0:
            continue
        vector = column.copy()
        vector[0] += math.copysign(norm, column[0])
        vector /= np.linalg.norm(vector)
        reflector = np.eye(16)
        reflector[step + 1:, step + 1:] -= 2.0 * np.outer(vector, vector)
        matrix = reflector @ matrix @ reflector
    words = []
    for value in list(np.diag(matrix)) + list(np.diag(matrix, 1)):
        if value == 0.0:
            words.append(arith.zero_word())
            continue
        mantissa, exponent = math.frexp(float(value))
        words.append(arith.pack(exponent, 0, int(round(mantissa * (1 << 17)))))
    return words[:16], words[16:]


def test_qr_eigenvalues_and_vectors():
    rng = np.random.default_rng(SEED)
    for _ in range(40):
        diagonal_words, off_words = random_tridiagonal(rng)
        common = arith.common_exponent_for([arith.unpack(word)[0] for word in diagonal_words + off_words])
        diagonal = [arith.tridiagonal_load(word, common)[0] for word in diagonal_words]
        off = [arith.tridiagonal_load(word, common)[0] for word in off_words]
        matrix = np.diag(np.array(diagonal, float)) + np.diag(np.array(off, float), 1) + np.diag(np.array(off, float), -1)
        reference = np.sort(np.linalg.eigvalsh(matrix))
        registers = arith.Tridiagonal(diagonal, off, common)
        rows = np.eye(16)
        sweeps = 0
        while True:
            rotations = registers.sweep()
            if rotations is None:
                break
            sweeps += 1
            assert sweeps <= 40
            for index, cosine, sine in rotations:
                cosine /= 2.0 ** 22
                sine /= 2.0 ** 22
                upper = rows[index].copy()
                lower = rows[index + 1].copy()
                rows[index] = cosine * upper + sine * lower
                rows[index + 1] = -sine * upper + cosine * lower
        scale = np.max(np.abs(reference))
        assert np.max(np.abs(np.sort(registers.d) - reference)) <= 2.0 ** -15 * scale
        assert all(value == 0 for value in registers.e)
        rotated = rows @ matrix @ rows.T
        assert np.max(np.abs(rotated - np.diag(np.diag(rotated)))) <= 2.0 ** -10 * scale
        assert np.max(np.abs(rows @ rows.T - np.eye(16))) <= 2.0 ** -12


def test_qr_zero_and_diagonal():
    registers = arith.Tridiagonal([0] * 16, [0] * 15, 0)
    assert registers.sweep() is None
    registers = arith.Tridiagonal(list(range(16)), [0] * 14 + [3], 0)
    assert registers.sweep() is None
    assert registers.e[14] == 0


def test_tridiagonal_load_store():
    word = arith.pack(-3, 0, 100000)
    register, saturated = arith.tridiagonal_load(word, 1)
    assert not saturated and register == arith.round_shift(100000, 1 + 3 - 8) * 1
    stored, _ = arith.tridiagonal_store(register, 1)
    assert arith.word_float(stored) == arith.word_float(word)


# ----------------------------------------------------------------------------
# Source selection and angles
# ----------------------------------------------------------------------------
def test_select_sources():
    values = [5, 100, 0, 99, 100, -3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert arith.select_sources(values, 0x200, 4) == [1, 4, 3, 0]
    assert arith.select_sources(values, 0x200, 2) == [1, 4]
    assert arith.select_sources(values, 0xFFFF, 7) == [1, 4]
    assert arith.select_sources(values, 0x200, 0) == []
    assert arith.select_sources([0] * 16, 0x200, 4) == []


def test_cordic_phase():
    rng = random.Random(SEED)
    worst = 0
    for _ in range(4000):
        size = rng.randint(0, 18)
        real = rng.randint(-(1 << size), (1 << size) - 1)
        imaginary = rng.randint(-(1 << size), (1 << size) - 1)
        if abs(complex(real, imaginary)) < 100:
            continue
        code = arith.cordic_phase(arith.pack(rng.randint(-128, 127), imaginary, real))
        reference = math.atan2(imaginary, real) * 32768.0 / math.pi
        error = (code - reference + 32768.0) % 65536.0 - 32768.0
        worst = max(worst, abs(error))
    assert worst <= 1.0
    assert arith.cordic_phase(arith.zero_word()) == 0
    assert arith.cordic_phase(arith.pack(0, 0, -5)) == 0x8000
    assert arith.cordic_phase(arith.pack(0, 5, 0)) == 0x4000
    assert arith.cordic_phase(arith.pack(0, -5, 0)) == 0xC000
    assert arith.cordic_phase(arith.pack(0, (1 << 18) - 1, -(1 << 18))) == 0x6000


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
