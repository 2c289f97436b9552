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
# Lane: random micro-ops and a cycle model of the lane
# ----------------------------------------------------------------------------
LANE_FIELDS = ["mac_valid", "x_select", "x_conj", "y_select", "y_conj", "lreg_index", "y_lreg_index", "pair",
               "acc_index", "acc_op", "acc_exponent", "preload", "tree", "lreg_load", "lreg_write_index",
               "norm_valid", "norm_acc", "norm_pair", "norm_automatic", "norm_exponent", "norm_dump",
               "norm_to_lreg", "norm_lreg_index"]
ONE = arith.pack(0, 0, 1 << 17)


def idle_control():
    return {name: 0 for name in LANE_FIELDS}


def random_operand(rng):
    return arith.pack(rng.randint(-8, 8), random_signed(rng, 19), random_signed(rng, 19))


class LaneModel:
    def __init__(self):
        self.accumulator = [(0, 0), (0, 0)]
        self.exponent = [0, 0]
        self.hold = [0, 0]
        self.registers = [0, 0, 0, 0]
        self.register_writes = {}

    def x_word(self, control, bank, loader, broadcast):
        if control["pair"] == 2:
            e, _, f0 = arith.unpack(self.hold[0])
            return arith.pack(e, arith.unpack(bank)[2], f0)
        if control["pair"] == 3:
            e, f1, _ = arith.unpack(self.hold[0])
            return arith.pack(e, arith.unpack(self.hold[1])[1], f1)
        return [bank, loader, self.registers[control["lreg_index"]], broadcast][control["x_select"]]

    def step(self, cycle, control, bank, loader, broadcast):
        """Returns (tree, word): tree (real, imaginary) or None, word (word, saturated) or None."""
        for write_cycle in [c for c in self.register_writes if c < cycle]:
            index, value = self.register_writes.pop(write_cycle)
            self.registers[index] = value
        tree = None
        word = None
        if control["norm_valid"]:
            if control["norm_pair"] == 2:
                real, imaginary = self.accumulator[0][0], self.accumulator[1][0]
                exponent = self.exponent[0]
            elif control["norm_pair"] == 3:
                real, imaginary = self.accumulator[0][1], self.accumulator[1][1]
                exponent = self.exponent[0]
            else:
                real, imaginary = self.accumulator[control["norm_acc"]]
                exponent = self.exponent[control["norm_acc"]]
            if control["norm_dump"]:
                tree = self.accumulator[control["norm_acc"]]
            else:
                given = None if control["norm_automatic"] else arith.wrap(control["norm_exponent"], 8)
                word = arith.normalise(real, imaginary, exponent, given)
                if control["norm_to_lreg"]:
                    self.register_writes[cycle + 7] = (control["norm_lreg_index"], word[0])
        x = self.x_word(control, bank, loader, broadcast)
        if control["lreg_load"]:
            self.registers[control["lreg_write_index"]] = x
        if control["mac_valid"] and control["pair"] == 1:
            self.hold[0] = bank
        elif control["mac_valid"]:
            if control["pair"] == 2:
                self.hold[1] = bank
            y = [broadcast, self.registers[control["y_lreg_index"]], ONE, x][control["y_select"]]
            product = arith.complex_multiply(x, y, control["x_conj"], control["y_conj"])
            product_exponent = arith.product_exponent(x, y)
            index = control["acc_index"]
            operation = control["acc_op"]
            load = operation == arith.ACCUMULATE_LOAD or control["preload"]
            target = arith.wrap(control["acc_exponent"], 8) if (control["tree"] or load) else self.exponent[index]
            aligned = arith.align_pair(product, target, product_exponent)
            if control["tree"]:
                tree = aligned
            elif operation != arith.ACCUMULATE_HOLD:
                if load:
                    base = (0, 0)
                    if control["preload"]:
                        e, f1, f0 = arith.unpack(bank)
                        base = arith.align_pair((f0 << 17, f1 << 17), target, e)
                    sign = -1 if operation == arith.ACCUMULATE_SUBTRACT else 1
                    value = (arith.wrap(base[0] + sign * aligned[0], 48), arith.wrap(base[1] + sign * aligned[1], 48))
                    self.exponent[index] = target
                else:
                    value = (arith.accumulate(self.accumulator[index][0], aligned[0], operation),
                             arith.accumulate(self.accumulator[index][1], aligned[1], operation))
                self.accumulator[index] = value
        return tree, word


def lane_vectors(rng, count):
    model = LaneModel()
    schedule = []
    for cycle in range(count):
        control = idle_control()
        bank = random_operand(rng)
        loader = random_operand(rng)
        broadcast = random_operand(rng)
        if cycle < 4:
            control.update(lreg_load=1, lreg_write_index=cycle, x_select=rng.choice([0, 1, 3]))
        elif cycle < 6:
            control.update(mac_valid=1, acc_index=cycle - 4, acc_op=arith.ACCUMULATE_LOAD,
                           acc_exponent=rng.randint(20, 40), y_select=0)
        elif cycle == 6:
            control.update(mac_valid=1, pair=1)
        elif cycle == 7:
            control.update(mac_valid=1, pair=2, acc_op=arith.ACCUMULATE_HOLD)
        elif rng.random() < 0.15:
            pass
        else:
            kind = rng.random()
            if kind < 0.1:
                control.update(mac_valid=1, pair=1)
            elif kind < 0.2:
                control.update(mac_valid=1, pair=rng.choice([2, 3]), y_conj=rng.randint(0, 1),
                               y_select=rng.choice([0, 1]), lreg_index=rng.randint(0, 3),
                               y_lreg_index=rng.randint(0, 3),
                               acc_index=rng.randint(0, 1), acc_op=rng.choice([1, 2, 3]),
                               acc_exponent=rng.randint(20, 40))
            elif kind < 0.85:
                control.update(mac_valid=1, x_select=rng.randint(0, 3),
                               x_conj=rng.randint(0, 1), y_select=rng.randint(0, 3), y_conj=rng.randint(0, 1),
                               lreg_index=rng.randint(0, 3), y_lreg_index=rng.randint(0, 3),
                               acc_index=rng.randint(0, 1),
                               acc_op=rng.choice([0, 1, 2, 2, 2, 3, 3]), acc_exponent=rng.randint(20, 40),
                               tree=int(rng.random() < 0.2))
                if control["acc_op"] in (2, 3) and rng.random() < 0.15:
                    control["preload"] = 1
                if control["tree"]:
                    control["preload"] = 0
            else:
                control.update(lreg_load=1, lreg_write_index=rng.randint(0, 3), x_select=rng.choice([0, 1, 3]))
            if rng.random() < 0.3 and not control["lreg_load"]:
                control.update(norm_valid=1, norm_acc=rng.randint(0, 1), norm_pair=rng.choice([0, 0, 2, 3]),
                               norm_automatic=rng.randint(0, 1), norm_exponent=arith.to_unsigned(rng.randint(-8, 8), 8))
                if control["norm_pair"] == 0 and not control["tree"] and rng.random() < 0.15:
                    control["norm_dump"] = 1
                elif rng.random() < 0.2 and not control["norm_automatic"] and control["norm_pair"] == 0:
                    control.update(norm_to_lreg=1, norm_lreg_index=rng.randint(0, 3))
        control["acc_exponent"] = arith.to_unsigned(control["acc_exponent"], 8)
        tree, word = model.step(cycle, control, bank, loader, broadcast)
        schedule.append((control, bank, loader, broadcast, tree, word))
    lines = []
    for cycle in range(count + 8):
        if cycle < count:
            control, bank, loader, broadcast, _, _ = schedule[cycle]
        else:
            control, bank, loader, broadcast = idle_control(), 0, 0, 0
        tree = schedule[cycle - 4][4] if 4 <= cycle < count + 4 else None
        word = schedule[cycle - 7][5] if 7 <= cycle < count + 7 else None
        fields = [hex_of(bank, 46), hex_of(loader, 46), hex_of(broadcast, 46)]
        fields += ["%x" % control[name] for name in LANE_FIELDS]
        fields += ["1" if tree else "0", hex_of(tree[0] if tree else 0, 48), hex_of(tree[1] if tree else 0, 48)]
        fields += ["1" if word else "0", hex_of(word[0] if word else 0, 46), str(int(word[1]) if word else 0)]
        lines.append(" ".join(fields))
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
# Rotation unit: scheduled commands and expected results
# ----------------------------------------------------------------------------
OP = {"MOV": 0x10, "NEG": 0x11, "CONJ": 0x12, "RE": 0x13, "ADD": 0x15, "SUB": 0x16, "MUL": 0x17,
      "MULC": 0x18, "MAG": 0x19, "MAX": 0x1A, "SCALE": 0x1B, "RSQRT": 0x1C, "RECIP": 0x1D, "LDI": 0x1E, "LD": 0x1F,
      "ST": 0x20, "VA": 0x21, "VACLR": 0x22, "XEB": 0x23, "XEW": 0x24, "XEI": 0x25, "TRLD": 0x26, "TRST": 0x27,
      "QRINIT": 0x28, "SWEEP": 0x29, "GIVENS": 0x2A, "SRC": 0x2B, "XN": 0x2C, "ANGLE": 0x38}
LATENCY = {"MOV": 2, "NEG": 2, "CONJ": 2, "RE": 2, "LDI": 2, "LD": 2, "XEW": 2, "XEI": 2, "MAX": 3,
           "XEB": 5, "MUL": 6, "MULC": 6, "MAG": 6, "ADD": 6, "SUB": 6, "SCALE": 6, "VA": 6, "TRST": 6,
           "RSQRT": 6, "RECIP": 10, "XN": 6}
ROTATION_FIELDS = ["threshold", "source_limit", "sweep_limit", "command_valid", "command_op", "command_dst", "command_a", "command_b", "command_imm",
                   "command_word", "command_exponent", "load_word", "broadcast_read", "broadcast_index",
                   "tree_valid", "tree_index", "tree_real", "tree_imaginary",
                   "check_broadcast", "expect_broadcast", "check_exponent", "expect_exponent_index",
                   "expect_exponent_value", "check_givens", "expect_givens", "check_qr", "expect_qr_done",
                   "expect_rotation_count", "check_source", "expect_source_count", "expect_source_index"]
ROTATION_WIDTHS = {"command_word": 46, "load_word": 46, "expect_broadcast": 46, "expect_givens": 46,
                   "tree_real": 48, "tree_imaginary": 48}


class RotationSchedule:
    def __init__(self):
        self.cycles = {}
        self.ready = [0] * 64
        self.write_slots = set()
        self.exponent_slots = set()
        self.cycle = 0
        self.saturations = 0

    def line(self, cycle):
        return self.cycles.setdefault(cycle, {})

    def issue(self, cycle, name, dst=0, a=0, b=0, imm=0, word=0, exponent=0):
        line = self.line(cycle)
        assert "command_valid" not in line
        line.update(command_valid=1, command_op=OP[name], command_dst=dst, command_a=a, command_b=b,
                    command_imm=arith.to_unsigned(imm, 8), command_word=word,
                    command_exponent=arith.to_unsigned(exponent, 8))


def rotation_vectors(rng, count):
    schedule = RotationSchedule()
    scalars = [0] * 64
    vectors = [(0, 0)] * 16
    vector_exponent = 0
    exponents_written = 0
    cycle = 2

    def words_random():
        return arith.pack(rng.randint(-20, 20), random_signed(rng, 19), random_signed(rng, 19))

    # initial values
    for index in range(64):
        word = words_random()
        if index % 9 == 0:
            word = arith.pack(rng.randint(-20, 20), 0, rng.randint(1, (1 << 18) - 1))
        schedule.issue(cycle, "LDI", dst=index, word=word)
        scalars[index] = word
        schedule.ready[index] = cycle + 2
        schedule.write_slots.add(cycle + 1)
        cycle += 1

    # vector accumulators: clear, tree sums
    vector_exponent = rng.randint(-10, 10)
    schedule.issue(cycle, "VACLR", exponent=vector_exponent)
    cycle += 1
    for _ in range(40):
        index = rng.randint(0, 15)
        real = random_signed(rng, 40)
        imaginary = random_signed(rng, 40)
        schedule.line(cycle).update(tree_valid=1, tree_index=index, tree_real=arith.to_unsigned(real, 48),
                                    tree_imaginary=arith.to_unsigned(imaginary, 48))
        vectors[index] = (arith.wrap(vectors[index][0] + real, 48), arith.wrap(vectors[index][1] + imaginary, 48))
        cycle += 1

    # random scalar operations
    names = ["MOV", "NEG", "CONJ", "RE", "ADD", "SUB", "MUL", "MULC", "MAG", "MAX", "SCALE", "RSQRT",
             "RECIP", "LD", "VA", "XEB", "XEW", "XEI", "XN", "ANGLE"]
    for _ in range(count):
        name = rng.choice(names)
        given = 0
        if name == "ANGLE":
            schedule.issue(cycle, name, a=rng.randint(0, 63))
            cycle += 1
            continue
        a = rng.randint(0, 63)
        b = rng.randint(0, 63)
        dst = rng.randint(0, 63)
        imm = rng.randint(-20, 20) if name in ("SCALE", "XEW") else rng.randint(-128, 127)
        latency = LATENCY[name]
        exponent_op = name in ("XEB", "XEW", "XEI")
        start = max(cycle, schedule.ready[a], schedule.ready[b])
        while True:
            slot = start + latency - 1
            if exponent_op and slot not in schedule.exponent_slots:
                break
            if not exponent_op and slot not in schedule.write_slots and schedule.ready[dst] <= slot:
                break
            start += 1
        cycle = start
        word_a = scalars[a]
        word_b = scalars[b]
        load = 0
        result = None
        saturated = False
        if name == "MOV":
            result = word_a
        elif name == "NEG":
            result, saturated = arith.scalar_negate(word_a)
        elif name == "CONJ":
            result, saturated = arith.scalar_conjugate(word_a)
        elif name == "RE":
            result, saturated = arith.scalar_real(word_a)
        elif name in ("ADD", "SUB"):
            result, saturated = arith.scalar_add(word_a, word_b, name == "SUB")
        elif name in ("MUL", "MULC"):
            result, saturated = arith.scalar_multiply(word_a, word_b, conjugate_b=(name == "MULC"))
        elif name == "MAG":
            result, saturated = arith.scalar_magnitude_squared(word_a)
        elif name == "MAX":
            result, saturated = arith.scalar_maximum(word_a, word_b)
        elif name == "SCALE":
            result, saturated = arith.scalar_scale(word_a, imm)
        elif name == "RSQRT":
            result, saturated = arith.scalar_rsqrt(word_a)
        elif name == "RECIP":
            result, saturated = arith.scalar_reciprocal(word_a)
        elif name == "LD":
            load = words_random()
            result = load
        elif name == "VA":
            result, saturated = arith.normalise(vectors[a % 16][0], vectors[a % 16][1], vector_exponent)
        elif name == "XN":
            given = arith.clamp(arith.unpack(word_a)[0] + rng.randint(-3, 3), -128, 127)
            result, saturated = arith.scalar_renormalise(word_a, given)
        schedule.issue(cycle, name, dst=dst if not exponent_op else dst % 32, a=a, b=b, imm=imm,
                       exponent=given if name == "XN" else 0)
        if name == "LD":
            schedule.line(cycle + 1)["load_word"] = load
        if exponent_op:
            if name == "XEB":
                value = arith.exponent_bound(word_a, word_b)
            elif name == "XEW":
                value = arith.clamp(arith.unpack(word_a)[0] + imm, -128, 127)
            else:
                value = imm
            schedule.exponent_slots.add(cycle + latency - 1)
            schedule.line(cycle + latency - 1).update(check_exponent=1, expect_exponent_index=dst % 32,
                                                      expect_exponent_value=arith.to_unsigned(value, 8))
            exponents_written += 1
        else:
            schedule.write_slots.add(cycle + latency - 1)
            scalars[dst] = result
            schedule.ready[dst] = cycle + latency
            if saturated:
                schedule.saturations += 1
        cycle += 1

    # QR on several tridiagonals: random covariances, a zero matrix, a diagonal one
    cycle = max([cycle] + schedule.ready) + 2
    for run in range(QR_RUNS):
        diagonal_words, off_words = qr_words(rng)
        if run == 1:
            diagonal_words = [arith.zero_word()] * 16
            off_words = [arith.zero_word()] * 15
        if run == 2:
            off_words = [arith.zero_word()] * 15
        threshold = [0x200, 0xFFFF, 0x0001, 0x4000, 0x0800][run % 5]
        source_limit = [4, 7, 2, 3, 0, 1][run % 6]
        cycle = qr_run(schedule, scalars, diagonal_words, off_words, cycle, sweep_limit=40 if run != 3 else 2,
                       threshold=threshold, source_limit=source_limit)
    # read every scalar register through the broadcast port
    for index in range(64):
        schedule.line(cycle).update(broadcast_read=1, broadcast_index=index)
        schedule.line(cycle + 1).update(check_broadcast=1, expect_broadcast=scalars[index])
        cycle += 1
    cycle += 4

    lines = ["%d %d %d" % (schedule.saturations, exponents_written, 0)]
    for line_cycle in range(cycle):
        line = schedule.cycles.get(line_cycle, {})
        lines.append(" ".join("%x" % arith.to_unsigned(line.get(name, 0), ROTATION_WIDTHS.get(name, 32))
                              for name in ROTATION_FIELDS))
    return lines



QR_RUNS = 16


def qr_run(schedule, scalars, diagonal_words, off_words, cycle, sweep_limit, threshold, source_limit):
    """Commands and checks of one QR: load, sweeps, rotations, store, selection."""
    for index, word in enumerate(diagonal_words + off_words):
        schedule.issue(cycle, "LDI", dst=index, word=word)
        scalars[index] = word
        cycle += 1
    cycle += 2
    common = arith.common_exponent_for([arith.unpack(word)[0] for word in diagonal_words + off_words])
    registers = [arith.tridiagonal_load(word, common) for word in diagonal_words + off_words]
    schedule.saturations += sum(1 for _, flag in registers if flag)
    tridiagonal = arith.Tridiagonal([value for value, _ in registers[:16]], [value for value, _ in registers[16:]],
                                    common)
    schedule.issue(cycle, "TRLD", a=0, b=16)
    schedule.line(cycle).update(sweep_limit=sweep_limit, threshold=threshold, source_limit=source_limit + 8)
    cycle += 66
    schedule.issue(cycle, "QRINIT")
    cycle += 1
    sweeps = 0
    while True:
        schedule.issue(cycle, "SWEEP")
        rotations = tridiagonal.begin_sweep()
        tests = tridiagonal.tests
        done = rotations == 0 or sweeps == sweep_limit
        schedule.line(cycle + tests + 3).update(check_qr=1, expect_qr_done=int(done),
                                                expect_rotation_count=0 if done else rotations)
        if done:
            cycle += tests + 3
            break
        cycle += tests + 16
        sweeps += 1
        for _ in range(rotations):
            schedule.issue(cycle, "GIVENS")
            _, cosine, sine = tridiagonal.givens()
            schedule.line(cycle + 12).update(check_givens=1, expect_givens=arith.lane_coefficient_word(cosine, sine))
            cycle += 14
        # the last rotation writes until 17 cycles after its issue
        cycle += 4
    for index in range(16):
        word, saturated = arith.tridiagonal_store(tridiagonal.d[index], common)
        schedule.issue(cycle, "TRST", dst=32 + index, a=index)
        scalars[32 + index] = word
        cycle += 1
    cycle += 6
    chosen = arith.select_sources(tridiagonal.d, threshold, source_limit)
    schedule.issue(cycle, "SRC")
    index_word = 0
    for position, value in enumerate(chosen):
        index_word |= value << (4 * position)
    schedule.line(cycle + 75).update(check_source=1, expect_source_count=len(chosen), expect_source_index=index_word)
    return cycle + 76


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
    "lane": lane_vectors,
    "cordic": cordic_vectors,
    "rsqrt": rsqrt_vectors,
    "rotation_unit": rotation_vectors,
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
