# ----------------------------------------------------------------------------
# unit_vectors.py : random vectors for the arithmetic unit testbenches
# ----------------------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import arith


def hex_of(value, bits):
    return "%0*x" % ((bits + 3) // 4, arith.to_unsigned(value, bits))


def random_signed(rng, bits):
    width = rng.randint(1, bits)
    return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)


# ----------------------------------------------------------------------------
# Complex multiply
# ----------------------------------------------------------------------------
def cmul_vectors(rng, count):
    lines = []
    for _ in range(count):
        a = arith.pack(0, random_signed(rng, 19), random_signed(rng, 19))
        b = arith.pack(0, random_signed(rng, 19), random_signed(rng, 19))
        conjugate_a = rng.randint(0, 1)
        conjugate_b = rng.randint(0, 1)
        real, imaginary = arith.complex_multiply(a, b, conjugate_a, conjugate_b)
        _, a1, a0 = arith.unpack(a)
        _, b1, b0 = arith.unpack(b)
        lines.append(" ".join([hex_of(a0, 19), hex_of(a1, 19), hex_of(b0, 19), hex_of(b1, 19),
                               str(conjugate_a), str(conjugate_b), hex_of(real, 39), hex_of(imaginary, 39)]))
    return lines


# ----------------------------------------------------------------------------
# Normaliser
# ----------------------------------------------------------------------------
def normalise_vectors(rng, count):
    lines = []
    for index in range(count):
        real = random_signed(rng, 48)
        imaginary = random_signed(rng, 48)
        if index % 17 == 0:
            real = 0
            imaginary = 0
        if index % 23 == 1:
            imaginary = 0
        accumulator_exponent = rng.randint(-300, 300) if index % 5 == 0 else rng.randint(-60, 60)
        automatic = rng.randint(0, 1)
        if automatic:
            output_exponent = None
        else:
            output_exponent = rng.randint(-128, 127) if index % 3 == 0 else \
                arith.clamp(arith.automatic_exponent(real, imaginary, accumulator_exponent) + rng.randint(-3, 3),
                            -128, 127)
        packed, saturated = arith.normalise(real, imaginary, accumulator_exponent, output_exponent)
        lines.append(" ".join([hex_of(real, 48), hex_of(imaginary, 48), hex_of(accumulator_exponent, 10),
                               str(automatic), hex_of(output_exponent or 0, 8), hex_of(packed, 46),
                               str(int(saturated))]))
    return lines



# ----------------------------------------------------------------------------
# CORDIC phase
# ----------------------------------------------------------------------------
def cordic_vectors(rng, count):
    lines = []
    for index in range(count):
        size = rng.randint(1, 19)
        real = rng.randint(-(1 << (size - 1)), (1 << (size - 1)) - 1)
        imaginary = rng.randint(-(1 << (size - 1)), (1 << (size - 1)) - 1)
        if index % 50 == 0:
            real, imaginary = 0, 0
        if index % 50 == 1:
            real, imaginary = -(1 << 18), -(1 << 18)
        packed = arith.pack(rng.randint(-128, 127), imaginary, real)
        lines.append("%s %s" % (hex_of(packed, 46), hex_of(arith.cordic_phase(packed), 16)))
    return lines


# ----------------------------------------------------------------------------
# Reciprocal square root core
# ----------------------------------------------------------------------------
def rsqrt_vectors(rng, count):
    lines = []
    for index in range(count):
        operand = rng.randint(1 << 22, (1 << 24) - 1)
        if index < 4:
            operand = [1 << 22, (1 << 24) - 1, 1 << 23, (1 << 23) - 1][index]
        lines.append("%s %s" % (hex_of(operand, 24), hex_of(arith.rsqrt_core(operand), 24)))
    return lines


# ----------------------------------------------------------------------------
# Tridiagonal words for the rotation unit bench
# ----------------------------------------------------------------------------
def qr_words(rng):
    """Diagonal and off-diagonal words of a tridiagonal from a random covariance."""
    import numpy
    generator = numpy.random.default_rng(rng.randint(0, 1 << 30))
    rank = int(generator.integers(1, 5))
    sources = generator.normal(size=(16, rank)) * 10.0 ** generator.uniform(0.0, 2.0, size=rank)
    matrix = sources @ sources.T + numpy.eye(16) * 10.0 ** generator.uniform(-3.0, 2.0)
    matrix *= 2.0 ** generator.uniform(-20.0, 20.0) / numpy.max(numpy.abs(matrix))
    for step in range(14):
        column = matrix[step + 1:, step].copy()
        norm = numpy.linalg.norm(column)
        if norm == 0.0:
            continue
        vector = column.copy()
        vector[0] += norm if column[0] >= 0 else -norm
        vector /= numpy.linalg.norm(vector)
        reflector = numpy.eye(16)
        reflector[step + 1:, step + 1:] -= 2.0 * numpy.outer(vector, vector)
        matrix = reflector @ matrix @ reflector
    import math
    words = []
    for value in list(numpy.diag(matrix)) + list(numpy.diag(matrix, 1)):
        mantissa, exponent = math.frexp(float(value))
        words.append(arith.pack(exponent, 0, int(round(mantissa * (1 << 17)))) if value != 0.0 else arith.zero_word())
    return words[:16], words[16:]


# ----------------------------------------------------------------------------
# Reduction tree (four lanes)
# ----------------------------------------------------------------------------
def tree_vectors(rng, count):
    lines = []
    for _ in range(count):
        valid = [rng.randint(0, 1) for _ in range(4)]
        real = [random_signed(rng, 48) for _ in range(4)]
        imaginary = [random_signed(rng, 48) for _ in range(4)]
        total_real = arith.reduce_lanes([value for value, on in zip(real, valid) if on])
        total_imaginary = arith.reduce_lanes([value for value, on in zip(imaginary, valid) if on])
        fields = ["%x" % sum(on << lane for lane, on in enumerate(valid))]
        fields += [hex_of(value, 48) for value in real + imaginary]
        fields += [str(int(any(valid))), hex_of(total_real, 48), hex_of(total_imaginary, 48)]
        lines.append(" ".join(fields))
    return lines


# ----------------------------------------------------------------------------
# Angle unit: eight codes, then result words
# ----------------------------------------------------------------------------
def angle_unit_vectors(rng, count):
    lines = []
    for _ in range(count):
        codes = []
        for index in range(8):
            packed = arith.pack(rng.randint(-128, 127), random_signed(rng, 19), random_signed(rng, 19))
            codes.append(arith.cordic_phase(packed))
            lines.append("A %d %s" % (index, hex_of(packed, 46)))
        for _ in range(6):
            source = rng.randint(0, 3)
            last = rng.randint(0, 1)
            empty = int(rng.random() < 0.2)
            exponent = rng.randint(0, 255)
            saturation = rng.randint(0, 1)
            sweep = rng.randint(0, 1)
            count_field = rng.randint(1, 4)
            tag = rng.randint(0, 0xFFFF)
            azimuth = 0 if empty else codes[2 * source]
            elevation = 0 if empty else codes[2 * source + 1]
            word = (exponent << 56) | (saturation << 55) | (sweep << 54) | ((last or empty) << 53) \
                | ((0 if empty else count_field) << 50) | ((0 if empty else source) << 48) | (tag << 32) \
                | (elevation << 16) | azimuth
            lines.append("R %d %d %d %x %d %d %d %x %016x" % (source, last, empty, exponent, saturation, sweep,
                                                             count_field, tag, word))
    return lines


GENERATORS = {
    "cmul": cmul_vectors,
    "normalizer": normalise_vectors,
    "cordic": cordic_vectors,
    "rsqrt": rsqrt_vectors,
    "reduction_tree": tree_vectors,
    "angle_unit": angle_unit_vectors,
}


if __name__ == "__main__":
    name = sys.argv[1]
    count = int(sys.argv[2])
    seed = int(sys.argv[3])
    path = sys.argv[4]
    rng = random.Random(seed)
    lines = GENERATORS[name](rng, count)
    with open(path, "w") as handle:
        if name == "rotation_unit":
            handle.write("%d %s\n" % (len(lines) - 1, lines[0]))
            lines = lines[1:]
        else:
            handle.write("%d\n" % len(lines))
        handle.write("\n".join(lines) + "\n")
