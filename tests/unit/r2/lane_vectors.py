#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_vectors.py : cycle vectors of the revision-2 lane
# ----------------------------------------------------------------------------
"""Writes the cycle-by-cycle inputs and expected outputs of the lane.

usage: lane_vectors.py LANES SEED OUTPUT [STORE_TRACE]

The sequence holds directed runs shaped like the passes of Riftia-DOA Engine
Revision 2 (section 2.6.4), then random micro-operations. A cycle model of the
lane pipeline gives the expected outputs, with every value formed by the
arithmetic of model/arith.py and model/r2/arith_r2.py. Each directed run also
forms its results as the revision-2 cycle model forms them for that pass, and
the script stops when the two differ. STORE_TRACE receives the VR writes in the
store trace format, for the store monitor of the bench.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith      # noqa: E402
import arith_r2   # noqa: E402
import engine_r2  # noqa: E402
from arith_r2 import add_pairs, aligned_product, negate_pair, preload  # noqa: E402

# ----------------------------------------------------------------------------
# Fields and encodings
# ----------------------------------------------------------------------------
GROUP_FIELDS = ["mac_valid", "x_select", "x_part", "x_conj", "y_select", "y_conj", "vr_read_a", "vr_read_b",
                "pair", "acc_index", "acc_op", "acc_exponent_select", "acc_exponent", "preload",
                "preload_select", "preload_negate", "hermitian", "tree", "acc_close", "dump", "dump_acc",
                "drive", "vr_load", "vr_load_index", "vr_load_return"]
NORM_FIELDS = ["norm_valid", "norm_acc", "norm_pair", "norm_exponent_select", "norm_exponent", "norm_to_vr",
               "norm_vr_index", "register_conj", "register_tight", "norm_diagonal"]
FIELDS = GROUP_FIELDS + NORM_FIELDS
WIDTHS = {"acc_exponent": 9, "norm_exponent": 8}

X_BANK, X_LOADER, X_VECTOR, X_BROADCAST, X_ONE, X_J, X_ZERO = range(7)
PART_WHOLE, PART_REAL, PART_IMAGINARY = range(3)
Y_BROADCAST, Y_VECTOR, Y_ONE, Y_X, Y_PARTNER = range(5)
HOLD, LOAD, ADD, SUB = range(4)
E_FIELD, E_PRODUCT, E_LARGER = range(3)
P_BANK, P_VECTOR, P_REBASE = range(3)
N_FIELD, N_AUTOMATIC, N_KEEP = range(3)
SOURCE_RESULT, SOURCE_ACC2 = 2, 3

ONE = arith_r2.ONE_WORD
J = arith.pack(0, 1 << 17, 0)
ZERO = arith.zero_word()


def hex_of(value, bits):
    return "%0*x" % ((bits + 3) // 4, arith.to_unsigned(value, bits))


def random_signed(rng, bits):
    width = rng.randint(1, bits)
    return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)


def random_word(rng, low=-8, high=8):
    return arith.pack(rng.randint(low, high), random_signed(rng, 19), random_signed(rng, 19))


CORNER_FIELDS = [0, 1, -1, (1 << 17) - 1, 1 << 17, -(1 << 17), (1 << 18) - 1, -(1 << 18), -(1 << 18) + 1]


def corner_word(rng, low=-128, high=127):
    exponent = rng.choice([low, high, 0, rng.randint(low, high)])
    return arith.pack(exponent, rng.choice(CORNER_FIELDS + [random_signed(rng, 19)]),
                      rng.choice(CORNER_FIELDS + [random_signed(rng, 19)]))


def idle():
    return {name: 0 for name in FIELDS}


# ----------------------------------------------------------------------------
# Cycle model of the lane pipeline
# ----------------------------------------------------------------------------
class LaneModel:
    """Reads in a cycle see every write made at the end of earlier cycles."""

    def __init__(self, lanes):
        self.words = engine_r2.vr_words(lanes)
        self.vr = [None] * self.words
        self.acc = [(0, 0), (0, 0), (0, 0)]
        self.back = [0, 0, 0]
        self.front = [0, 0, 0]
        self.result = ((0, 0), 0)
        self.hold = [0, 0]
        self.reads = {}
        self.writes = {}
        self.outputs = {}
        self.vr_write_cycles = set()
        self.vr_writes = []
        self.acc_issues = set()

    def at(self, table, cycle, action):
        table.setdefault(cycle, []).append(action)

    def output(self, cycle, key, value):
        assert key not in self.outputs.setdefault(cycle, {}), "two %s outputs in cycle %d" % (key, cycle)
        self.outputs[cycle][key] = value

    def vector(self, index):
        assert 0 <= index < self.words, "VR index %d" % index
        value = self.vr[index]
        assert value is not None, "VR word %d read before any write" % index
        return value

    def write_vector(self, cycle, index, value):
        assert 0 <= index < self.words
        assert cycle not in self.vr_write_cycles, "two VR writes in cycle %d" % cycle
        self.vr_write_cycles.add(cycle)
        self.vr_writes.append((cycle, index, value))

        def action():
            self.vr[index] = value
        self.at(self.writes, cycle, action)

    def step(self, cycle, control, bank, loader, partner, broadcast, returned):
        """Issues the fields of one cycle; the inputs are the words of that cycle."""
        for action in self.reads.pop(cycle, []):
            action()
        c = control
        drive_word = self.vector(c["vr_read_b"]) if c["drive"] else None
        if c["drive"]:
            self.output(cycle, "drive", drive_word)
        if c["mac_valid"]:
            self.product(cycle, c, bank, loader, partner, broadcast)
        if c["dump"]:
            self.dump(cycle, c["dump_acc"])
        if c["vr_load"]:
            self.write_vector(cycle + 1, c["vr_load_index"], returned if c["vr_load_return"] else broadcast)
        if c["norm_valid"]:
            self.normalise(cycle, c)
        for action in self.writes.pop(cycle, []):
            action()

    # operand cycle c
    def operands(self, c, bank, loader, partner, broadcast):
        """First and second operand and the preload word of a product (no state change)."""
        sources = {X_BANK: lambda: bank, X_LOADER: lambda: loader, X_VECTOR: lambda: self.vector(c["vr_read_a"]),
                   X_BROADCAST: lambda: broadcast, X_ONE: lambda: ONE, X_J: lambda: J, X_ZERO: lambda: ZERO}
        x = sources[c["x_select"]]()
        exponent, field1, field0 = arith.unpack(x)
        if c["x_part"] == PART_REAL:
            x = arith.pack(exponent, 0, field0)
        elif c["x_part"] == PART_IMAGINARY:
            x = arith.pack(exponent, 0, field1)
        if c["pair"] == 2:
            e, _, f0 = arith.unpack(self.hold[0])
            x = arith.pack(e, arith.unpack(bank)[2], f0)
        elif c["pair"] == 3:
            e, f1, _ = arith.unpack(self.hold[0])
            x = arith.pack(e, arith.unpack(self.hold[1])[1], f1)
        y = {Y_BROADCAST: lambda: broadcast, Y_VECTOR: lambda: self.vector(c["vr_read_b"]), Y_ONE: lambda: ONE,
             Y_X: lambda: x, Y_PARTNER: lambda: partner}[c["y_select"]]()
        word = self.vector(c["vr_read_a"]) if (c["preload"] and c["preload_select"] == P_VECTOR) else bank
        return x, y, word

    def product(self, cycle, c, bank, loader, partner, broadcast):
        if c["pair"] == 1:
            self.hold[0] = bank
            return
        x, y, word = self.operands(c, bank, loader, partner, broadcast)
        if c["pair"] == 2:
            self.hold[1] = bank
        index = c["acc_index"]
        assert index < 3
        operation = c["acc_op"]
        tree = c["tree"]
        accumulate = not tree and operation != HOLD
        load = operation == LOAD or c["preload"]
        rebase = c["preload"] and c["preload_select"] == P_REBASE
        state = {}

        def exponents():
            product_exponent = arith.product_exponent(x, y)
            preload_exponent = self.front[index] if rebase else arith.unpack(word)[0]
            mode = c["acc_exponent_select"]
            if mode == E_PRODUCT:
                target = product_exponent
            elif mode == E_LARGER:
                target = max(preload_exponent, product_exponent)
            elif tree or load:
                target = arith.wrap(c["acc_exponent"], 9)
            else:
                target = self.front[index]
            if accumulate or tree:
                assert target >= product_exponent, "product shift below zero"
                assert not c["preload"] or target >= preload_exponent, "preload shift below zero"
            state.update(target=target, product_exponent=product_exponent, preload_exponent=preload_exponent)

        def front_write():
            if accumulate:
                self.front[index] = state["target"]

        def rebase_read():
            if rebase:
                assert (cycle - 1, index) not in self.acc_issues, "rebase right after a write (cycle %d)" % cycle
                shift = state["target"] - state["preload_exponent"]
                value = self.acc[index]
                state["base"] = (arith.align(value[0], shift), arith.align(value[1], shift))

        def accumulate_read():
            target = state["target"]
            if not (tree or accumulate):
                return
            term = aligned_product(x, y, target, c["x_conj"], c["y_conj"])
            if c["hermitian"]:
                term = add_pairs(term, aligned_product(x, y, target, not c["x_conj"], not c["y_conj"]))
            if tree:
                self.output(cycle + 4, "tree", term)
                return
            if not accumulate:
                return
            if load:
                base = (0, 0)
                if c["preload"]:
                    base = state["base"] if rebase else preload(word, target)
                    if c["preload_negate"]:
                        base = negate_pair(base)
            else:
                base = self.acc[index]
            value = add_pairs(base, negate_pair(term) if operation == SUB else term)
            state["value"] = value

        def accumulate_write():
            if "value" in state:
                self.acc[index] = state["value"]
                self.back[index] = state["target"]
                if c["acc_close"]:
                    self.result = (state["value"], state["target"])

        if accumulate:
            self.acc_issues.add((cycle, index))
        self.at(self.reads, cycle + 1, exponents)
        self.at(self.writes, cycle + 1, front_write)
        self.at(self.reads, cycle + 3, rebase_read)
        self.at(self.reads, cycle + 4, accumulate_read)
        self.at(self.writes, cycle + 4, accumulate_write)

    def dump(self, cycle, index):
        def action():
            self.output(cycle + 4, "tree", self.acc[index])
        self.at(self.reads, cycle + 4, action)

    # normalise cycle n
    def normalise(self, cycle, c):
        c = dict(c)

        def action():
            if c["norm_pair"] in (2, 3):
                part = c["norm_pair"] - 2
                value = (self.acc[0][part], self.acc[1][part])
                exponent = self.back[0]
            elif c["norm_acc"] == SOURCE_RESULT:
                value, exponent = self.result
            else:
                source = 2 if c["norm_acc"] == SOURCE_ACC2 else c["norm_acc"]
                value, exponent = self.acc[source], self.back[source]
            if c["norm_exponent_select"] == N_AUTOMATIC:
                given = None
            elif c["norm_exponent_select"] == N_KEEP:
                given = exponent
            else:
                given = arith.wrap(c["norm_exponent"], 8)
            word, saturated = arith.normalise(value[0], value[1], exponent, given)
            register = word
            if c["register_conj"]:
                register, conjugate_saturated = arith.scalar_conjugate(word)
                saturated = saturated or conjugate_saturated
            if c["register_tight"]:
                register = arith_r2.tight(register)
            self.output(cycle + 7, "word", (word, int(saturated), c["norm_diagonal"], register))
            if c["norm_to_vr"]:
                self.write_vector(cycle + 7, c["norm_vr_index"], register)
        self.at(self.reads, cycle + 4, action)


# ----------------------------------------------------------------------------
# Sequence builder
# ----------------------------------------------------------------------------
class Sequence:
    def __init__(self, lanes):
        self.model = LaneModel(lanes)
        self.cycles = []
        self.checks = []
        self.counts = {}

    def cycle(self, control=None, bank=0, loader=0, partner=0, broadcast=0, returned=0, loop=False):
        """One cycle of fields; loop puts the lane's own drive on the broadcast."""
        control = dict(control or idle())
        if loop:
            assert control["drive"]
            broadcast = self.model.vector(control["vr_read_b"])
        index = len(self.cycles)
        self.model.step(index, control, bank, loader, partner, broadcast, returned)
        self.cycles.append((control, bank, loader, partner, broadcast, returned, loop))
        for name in FIELDS:
            if control[name]:
                self.counts[name] = self.counts.get(name, 0) + 1
        return index

    def idle(self, count=1):
        for _ in range(count):
            self.cycle()

    def expect(self, cycle, key, value, what):
        """A directed result that the model's pass formula gives."""
        self.checks.append((cycle, key, value, what))

    def verify(self):
        for cycle, key, value, what in self.checks:
            got = self.model.outputs.get(cycle, {}).get(key)
            if key == "word":
                got = None if got is None else got[0] if value[1] is None else (got[0], got[3])
                value = value[0] if value[1] is None else value
            if got != value:
                raise AssertionError("%s: lane model %r, pass formula %r (cycle %d)" % (what, got, value, cycle))


def group(**fields):
    control = idle()
    for name, value in fields.items():
        assert name in control, name
        control[name] = value
    if "acc_exponent" in fields:
        control["acc_exponent"] = arith.to_unsigned(fields["acc_exponent"], 9)
    if "norm_exponent" in fields:
        control["norm_exponent"] = arith.to_unsigned(fields["norm_exponent"], 8)
    return control


def merge(first, second):
    control = dict(first)
    for name in FIELDS:
        if second[name]:
            control[name] = second[name]
    return control


def load_vr(sequence, words, returned=False):
    """VR words from the broadcast (vector_head, side) or from the VA return input, one a cycle."""
    for index, value in words.items():
        while len(sequence.cycles) + 1 in sequence.model.vr_write_cycles:
            sequence.idle()
        if returned:
            sequence.cycle(group(vr_load=1, vr_load_index=index, vr_load_return=1), returned=value)
        else:
            sequence.cycle(group(vr_load=1, vr_load_index=index), broadcast=value)
    sequence.idle(2)


# ----------------------------------------------------------------------------
# Directed runs, shaped like the passes
# ----------------------------------------------------------------------------
def run_q_vector(sequence, rng, count):
    """q = p - K v: preload p (port A), K on the broadcast times v (port B), larger exponent."""
    for _ in range(count):
        p_word, v_word, k_word = random_word(rng, -20, 20), random_word(rng, -20, 20), random_word(rng, -20, 20)
        load_vr(sequence, {0: p_word, 1: v_word})
        sequence.cycle(group(mac_valid=1, x_select=X_BROADCAST, y_select=Y_VECTOR, vr_read_a=0, vr_read_b=1,
                             acc_op=SUB, preload=1, preload_select=P_VECTOR, acc_exponent_select=E_LARGER),
                       broadcast=k_word)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_to_vr=1, norm_vr_index=0))
        exponent = max(arith.unpack(p_word)[0], arith.product_exponent(k_word, v_word))
        pair = add_pairs(preload(p_word, exponent), negate_pair(aligned_product(k_word, v_word, exponent)))
        sequence.expect(n + 7, "word", (arith.normalise(pair[0], pair[1], exponent)[0], None), "q_vector")
        sequence.idle(8)
        sequence.cycle(group(drive=1, vr_read_b=0))
        sequence.expect(len(sequence.cycles) - 1, "drive", arith.normalise(pair[0], pair[1], exponent)[0],
                        "q_vector in VR")


def run_new_diagonal(sequence, rng, count):
    """a(j,j) - v conj q - q conj v in one group, written back with the diagonal flag."""
    for _ in range(count):
        v_word, q_word = random_word(rng, -6, 6), random_word(rng, -6, 6)
        diagonal = random_word(rng, -4, 4)
        exponent = rng.randint(14, 30)
        load_vr(sequence, {2: v_word, 3: q_word})
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=2, y_select=Y_VECTOR, vr_read_b=3, y_conj=1,
                             hermitian=1, acc_op=SUB, preload=1, acc_exponent=exponent), bank=diagonal)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_diagonal=1))
        pair = add_pairs(preload(diagonal, exponent),
                         negate_pair(aligned_product(v_word, q_word, exponent, conjugate_b=True)),
                         negate_pair(aligned_product(q_word, v_word, exponent, conjugate_b=True)))
        sequence.expect(n + 7, "word", (arith.normalise(pair[0], pair[1], exponent)[0], None), "new_diagonal")


def run_rotation(sequence, rng, count):
    """Four groups a pair: c x1 and s x1 into ACC0 and ACC1, then s x2 and c x2 with a rebase."""
    for _ in range(count):
        column = rng.randint(0, 1)
        c_word, s_word = random_word(rng, -6, 6), random_word(rng, -6, 6)
        x1, x2 = random_word(rng, -10, 10), random_word(rng, -10, 10)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, y_select=Y_BROADCAST, acc_index=0, acc_op=LOAD,
                             acc_exponent_select=E_PRODUCT), bank=x1, broadcast=c_word)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, y_select=Y_BROADCAST, y_conj=1 - column, acc_index=1,
                             acc_op=LOAD, acc_exponent_select=E_PRODUCT), bank=x1, broadcast=s_word)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, y_select=Y_BROADCAST, y_conj=column, acc_index=0,
                             acc_op=ADD, preload=1, preload_select=P_REBASE, acc_exponent_select=E_LARGER),
                       bank=x2, broadcast=s_word)
        first = sequence.cycle(merge(group(mac_valid=1, x_select=X_BANK, y_select=Y_BROADCAST, acc_index=1,
                                           acc_op=ADD, preload=1, preload_select=P_REBASE, preload_negate=1,
                                           acc_exponent_select=E_LARGER),
                                     group(norm_valid=1, norm_acc=0, norm_exponent_select=N_AUTOMATIC)),
                               bank=x2, broadcast=c_word)
        second = sequence.cycle(group(norm_valid=1, norm_acc=1, norm_exponent_select=N_AUTOMATIC))
        p1 = arith.complex_multiply(c_word, x1)
        p2 = arith.complex_multiply(s_word, x2, conjugate_a=bool(column))
        e1 = arith.product_exponent(c_word, x1)
        e2 = arith.product_exponent(s_word, x2)
        top = max(e1, e2)
        new1 = arith.normalise(*add_pairs(arith.align_pair(p1, top, e1), arith.align_pair(p2, top, e2)), top)[0]
        p3 = arith.complex_multiply(s_word, x1, conjugate_a=not column)
        p4 = arith.complex_multiply(c_word, x2)
        e3 = arith.product_exponent(s_word, x1)
        e4 = arith.product_exponent(c_word, x2)
        top = max(e3, e4)
        new2 = arith.normalise(*add_pairs(arith.align_pair(p4, top, e4),
                                          negate_pair(arith.align_pair(p3, top, e3))), top)[0]
        sequence.expect(first + 7, "word", (new1, None), "rotation X1")
        sequence.expect(second + 7, "word", (new2, None), "rotation X2")
    sequence.idle(8)


def run_entry_update(sequence, rng, count):
    """Two groups an entry with the own drive looped onto the broadcast; conjugate at the
    automatic exponent into VR (first update pass)."""
    for _ in range(count):
        v_row, q_row, v_col, q_col = (random_word(rng, -6, 6) for _ in range(4))
        entry = random_word(rng, -4, 4)
        exponent = rng.randint(14, 30)
        column_exponent = rng.choice([rng.randint(-10, 10), exponent - rng.randint(14, 20)])
        load_vr(sequence, {4: v_row, 5: q_row, 6: v_col, 7: q_col})
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=7, x_conj=1, y_select=Y_BROADCAST,
                             drive=1, vr_read_b=4, acc_op=SUB, preload=1, acc_exponent=exponent), bank=entry,
                       loop=True)
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=6, x_conj=1, y_select=Y_BROADCAST,
                             drive=1, vr_read_b=5, acc_op=SUB), loop=True)
        n = sequence.cycle(group(norm_valid=1, norm_exponent=column_exponent, norm_to_vr=1, norm_vr_index=8,
                                 register_conj=1, register_tight=1))
        pair = add_pairs(preload(entry, exponent), negate_pair(aligned_product(v_row, q_col, exponent,
                                                                                conjugate_b=True)))
        pair = add_pairs(pair, negate_pair(aligned_product(q_row, v_col, exponent, conjugate_b=True)))
        word = arith.normalise(pair[0], pair[1], exponent, column_exponent)[0]
        x = arith_r2.tight(arith.scalar_conjugate(word)[0])
        sequence.expect(n + 7, "word", (word, x), "first_update")
    sequence.idle(8)


def run_copies(sequence, rng, count):
    """Bank words through the normaliser: row_zero (conjugate, tight), vector_load (tight),
    pivot_copy and forward (exact copy), side word (broadcast to bank and VR)."""
    for _ in range(count):
        word = corner_word(rng) if rng.random() < 0.5 else random_word(rng)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, y_select=Y_ONE, acc_exponent_select=E_PRODUCT,
                             acc_op=LOAD), bank=word)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_KEEP, norm_to_vr=1, norm_vr_index=9,
                                 register_conj=1, register_tight=1))
        sequence.expect(n + 7, "word", (word, arith_r2.tight(arith.scalar_conjugate(word)[0])), "row_zero")
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, y_select=Y_ONE, acc_exponent_select=E_PRODUCT,
                             acc_op=LOAD), bank=word)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_KEEP, norm_to_vr=1, norm_vr_index=10,
                                 register_tight=1))
        sequence.expect(n + 7, "word", (word, arith_r2.tight(word)), "vector_load")
        side = random_word(rng)
        sequence.cycle(group(mac_valid=1, x_select=X_BROADCAST, y_select=Y_ONE, acc_exponent_select=E_PRODUCT,
                             acc_op=LOAD, vr_load=1, vr_load_index=11), broadcast=side)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_KEEP))
        sequence.expect(n + 7, "word", (side, None), "side word")
        sequence.idle(2)
        t = sequence.cycle(group(drive=1, vr_read_b=11))
        sequence.expect(t, "drive", side, "side word in VR")
    sequence.idle(8)


def run_scalar_multiply(sequence, rng, count):
    """scaled_product, eliminate scaling and signal_start: product exponent, automatic."""
    for _ in range(count):
        p_word, tau = random_word(rng, -30, 30), random_word(rng, -30, 30)
        load_vr(sequence, {0: p_word})
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=0, y_select=Y_BROADCAST,
                             acc_exponent_select=E_PRODUCT, acc_op=LOAD), broadcast=tau)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_to_vr=1, norm_vr_index=0))
        sequence.expect(n + 7, "word", (arith.scalar_multiply(p_word, tau)[0], None), "scaled_product")
        w_word, d_word = random_word(rng), random_word(rng)
        load_vr(sequence, {1: d_word})
        half = rng.randint(0, 1)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, x_part=PART_IMAGINARY if half else PART_REAL,
                             y_select=Y_VECTOR, vr_read_b=1, acc_exponent_select=E_PRODUCT, acc_op=LOAD),
                       bank=w_word)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC))
        exponent, field1, field0 = arith.unpack(w_word)
        real = arith.pack(exponent, 0, field1 if half else field0)
        sequence.expect(n + 7, "word", (arith.scalar_multiply(real, d_word)[0], None), "signal_start")
    sequence.idle(8)


def run_scalar_add(sequence, rng, count):
    """Shift pass and elimination: aligned to the larger exponent of the two terms."""
    for _ in range(count):
        target, shift = random_word(rng, -12, 12), random_word(rng, -12, 12)
        subtract = rng.randint(0, 1)
        sequence.cycle(group(mac_valid=1, x_select=X_BROADCAST, y_select=Y_ONE, acc_op=SUB if subtract else ADD,
                             preload=1, acc_exponent_select=E_LARGER), bank=target, broadcast=shift)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC))
        sequence.expect(n + 7, "word", (arith.scalar_add(target, shift, subtract=bool(subtract))[0], None),
                        "shift pass")
        factor, pivot = random_word(rng, -8, 8), random_word(rng, -8, 8)
        load_vr(sequence, {2: pivot})
        sequence.cycle(group(mac_valid=1, x_select=X_BROADCAST, y_select=Y_VECTOR, vr_read_b=2, acc_op=SUB,
                             preload=1, acc_exponent_select=E_LARGER), bank=target, broadcast=factor)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_to_vr=1, norm_vr_index=3))
        exponent = max(arith.unpack(target)[0], arith.product_exponent(factor, pivot))
        pair = add_pairs(preload(target, exponent), negate_pair(aligned_product(factor, pivot, exponent)))
        sequence.expect(n + 7, "word", (arith.normalise(pair[0], pair[1], exponent)[0], None), "eliminate")
    sequence.idle(8)


def run_va_return(sequence, rng, count):
    """p' returned from VA into VR in the cycle in which tau is on the broadcast for the
    scaled product of the word before, then p = tau p' of the returned word."""
    for _ in range(count):
        earlier, returned, tau = random_word(rng, -30, 30), random_word(rng, -30, 30), random_word(rng, -30, 30)
        load_vr(sequence, {1: earlier}, returned=rng.randint(0, 1))
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=1, y_select=Y_BROADCAST,
                             acc_exponent_select=E_PRODUCT, acc_op=LOAD, vr_load=1, vr_load_index=0,
                             vr_load_return=1), broadcast=tau, returned=returned)
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_to_vr=1, norm_vr_index=1))
        sequence.expect(n + 7, "word", (arith.scalar_multiply(earlier, tau)[0], None), "scaled product beside a return")
        t = sequence.cycle(group(drive=1, vr_read_b=0), broadcast=random_word(rng), returned=random_word(rng))
        sequence.expect(t, "drive", returned, "VA return in VR")
        sequence.cycle(group(mac_valid=1, x_select=X_VECTOR, vr_read_a=0, y_select=Y_BROADCAST,
                             acc_exponent_select=E_PRODUCT, acc_op=LOAD), broadcast=tau, returned=random_word(rng))
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_AUTOMATIC, norm_to_vr=1, norm_vr_index=0))
        sequence.expect(n + 7, "word", (arith.scalar_multiply(returned, tau)[0], None), "scaled product of the return")
        sequence.idle(8)


def run_tree_passes(sequence, rng, count):
    """squares, vector_dot, dots: aligned products to the tree; product pass dumps."""
    for _ in range(count):
        x_word, p_word = random_word(rng, -60, 60), random_word(rng, -60, 60)
        load_vr(sequence, {4: x_word, 5: p_word})
        exponent = 2 * max(arith.unpack(x_word)[0], 0) + rng.randint(0, 4)
        t = sequence.cycle(group(mac_valid=1, tree=1, x_select=X_VECTOR, vr_read_a=4, y_select=Y_X, y_conj=1,
                                 acc_exponent=exponent))
        sequence.expect(t + 4, "tree", aligned_product(x_word, x_word, exponent, conjugate_b=True), "squares")
        exponent = max(arith.product_exponent(x_word, p_word), -256) + rng.randint(0, 6)
        exponent = min(exponent, 255)
        t = sequence.cycle(group(mac_valid=1, tree=1, x_select=X_VECTOR, vr_read_a=4, x_conj=1, y_select=Y_VECTOR,
                                 vr_read_b=5, acc_exponent=exponent))
        sequence.expect(t + 4, "tree", aligned_product(x_word, p_word, exponent, conjugate_a=True), "vector_dot")
        # product pass: two rows into ACC1, then the part goes to the tree in the next group
        v0, v1 = random_word(rng), random_word(rng)
        a0, a1 = random_word(rng), random_word(rng)
        exponent = rng.randint(20, 40)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, x_conj=1, y_select=Y_BROADCAST, acc_index=1,
                             acc_op=LOAD, acc_exponent=exponent), bank=a0, broadcast=v0)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, x_conj=1, y_select=Y_BROADCAST, acc_index=1,
                             acc_op=ADD), bank=a1, broadcast=v1)
        sequence.cycle(group(mac_valid=1, x_select=X_BANK, x_conj=1, y_select=Y_BROADCAST, acc_index=0,
                             acc_op=LOAD, acc_exponent=exponent), bank=a0, broadcast=v1)
        t = sequence.cycle(group(mac_valid=1, x_select=X_BANK, x_conj=1, y_select=Y_BROADCAST, acc_index=0,
                                 acc_op=ADD, dump=1, dump_acc=1), bank=a1, broadcast=v0)
        part = add_pairs(aligned_product(a0, v0, exponent, conjugate_a=True),
                         aligned_product(a1, v1, exponent, conjugate_a=True))
        sequence.expect(t + 4, "tree", part, "product column part")
    sequence.idle(8)


def run_identity(sequence, rng):
    """ONE, j and ZERO formed in the lane."""
    for constant, value in ((X_ONE, ONE), (X_J, J), (X_ZERO, ZERO)):
        sequence.cycle(group(mac_valid=1, x_select=constant, y_select=Y_ONE, acc_exponent_select=E_PRODUCT,
                             acc_op=LOAD))
        n = sequence.cycle(group(norm_valid=1, norm_exponent_select=N_KEEP))
        sequence.expect(n + 7, "word", (value, None), "identity")
    sequence.idle(8)


def run_covariance(sequence, rng, entries, products):
    """Entries summed in ACC2 from the two loader ports; each result normalised twice (the
    mirrored pair at two column exponents) while the next entry accumulates."""
    results = []
    pending = []
    for entry in range(entries + 1):
        pairs = []
        for step in range(products if entry < entries else 0):
            first = arith.pack(0, random_signed(rng, 16), random_signed(rng, 16))
            second = arith.pack(0, random_signed(rng, 16), random_signed(rng, 16))
            control = group(mac_valid=1, x_select=X_LOADER, y_select=Y_PARTNER, y_conj=1, acc_index=2,
                            acc_op=LOAD if step == 0 else ADD, acc_exponent=0, acc_close=int(step == products - 1))
            if pending and step in (1, 3):
                norm = pending.pop(0)
                control = merge(control, norm[0])
                results.append((len(sequence.cycles), norm[1]))
            sequence.cycle(control, loader=first, partner=second)
            pairs.append(arith.complex_multiply(first, second, False, True))
        if entry < entries:
            real = arith.wrap(sum(p[0] for p in pairs), 48)
            imaginary = arith.wrap(sum(p[1] for p in pairs), 48)
            for exponent in (rng.randint(10, 30), None):
                if exponent is None:
                    norm = group(norm_valid=1, norm_acc=SOURCE_RESULT, norm_exponent_select=N_AUTOMATIC,
                                 norm_diagonal=1)
                else:
                    norm = group(norm_valid=1, norm_acc=SOURCE_RESULT, norm_exponent=exponent)
                pending.append((norm, arith.normalise(real, imaginary, 0, exponent)[0]))
    while pending:
        norm = pending.pop(0)
        results.append((sequence.cycle(norm[0]), norm[1]))
    for cycle, value in results:
        sequence.expect(cycle + 7, "word", (value, None), "covariance")
    sequence.idle(8)


# ----------------------------------------------------------------------------
# Random micro-operations
# ----------------------------------------------------------------------------
def run_random(sequence, rng, count):
    """Random fields under the rules of the lane control: shifts never below zero, no
    rebase right after a write, one VR write a cycle, kept exponents in the word range."""
    model = sequence.model
    words = model.words
    for index in range(words):
        sequence.cycle(group(vr_load=1, vr_load_index=index, vr_load_return=index % 2), broadcast=random_word(rng),
                       returned=random_word(rng))
    sequence.idle(6)
    front = list(model.front)
    result = model.result[1]
    last_write = [-10, -10, -10]
    start = len(sequence.cycles)
    for step in range(count):
        cycle = len(sequence.cycles)
        settled = list(front)
        settled_result = result
        bank = corner_word(rng, -8, 8) if rng.random() < 0.1 else random_word(rng)
        loader, partner = random_word(rng), random_word(rng)
        broadcast = corner_word(rng, -8, 8) if rng.random() < 0.1 else random_word(rng)
        returned = corner_word(rng, -8, 8) if rng.random() < 0.1 else random_word(rng)
        control = idle()
        kind = rng.random()
        if kind < 0.12:
            pass
        elif kind < 0.2:
            control.update(mac_valid=1, pair=rng.choice([1, 2, 3]), y_conj=rng.randint(0, 1),
                           y_select=rng.choice([Y_BROADCAST, Y_VECTOR]), vr_read_b=rng.randrange(words),
                           acc_index=rng.randint(0, 1), acc_op=LOAD, acc_exponent=rng.randint(20, 40))
        else:
            index = rng.randint(0, 2)
            control.update(mac_valid=1, x_select=rng.randint(0, 6), x_part=rng.choice([0, 0, 0, 1, 2]),
                           x_conj=rng.randint(0, 1), y_select=rng.randint(0, 4), y_conj=rng.randint(0, 1),
                           vr_read_a=rng.randrange(words), vr_read_b=rng.randrange(words), acc_index=index,
                           hermitian=int(rng.random() < 0.1), acc_close=int(index == 2 and rng.random() < 0.3))
            mode = rng.random()
            if mode < 0.15:
                control.update(tree=1, hermitian=0, acc_exponent=rng.randint(17, 60))
            elif mode < 0.5:
                control.update(acc_op=rng.choice([LOAD, ADD, SUB, HOLD]), acc_exponent=rng.randint(20, 40))
                if control["acc_op"] in (ADD, SUB) and rng.random() < 0.3:
                    control.update(preload=1, preload_select=rng.choice([P_BANK, P_VECTOR]))
            elif mode < 0.65:
                control.update(acc_op=LOAD, acc_exponent_select=E_PRODUCT)
            else:
                choices = [P_BANK, P_VECTOR] + ([P_REBASE] if last_write[index] < cycle - 1 else [])
                control.update(acc_op=rng.choice([ADD, SUB, LOAD]), preload=1, preload_select=rng.choice(choices),
                               acc_exponent_select=E_LARGER)
                if control["acc_op"] != SUB and rng.random() < 0.3:
                    control["preload_negate"] = 1
        if control["mac_valid"] and control["pair"] != 1:
            index = control["acc_index"]
            x, y, word = model.operands(control, bank, loader, partner, broadcast)
            product_exponent = arith.product_exponent(x, y)
            rebase = control["preload"] and control["preload_select"] == P_REBASE
            preload_exponent = front[index] if rebase else arith.unpack(word)[0]
            load = control["acc_op"] == LOAD or control["preload"]
            accumulate = not control["tree"] and control["acc_op"] != HOLD
            if control["acc_exponent_select"] == E_FIELD and accumulate and not load \
                    and front[index] < product_exponent:
                control["acc_op"] = LOAD
                load = True
            if control["acc_exponent_select"] == E_PRODUCT:
                target = product_exponent
                if control["preload"]:
                    control["preload"] = 0
            elif control["acc_exponent_select"] == E_LARGER:
                target = max(preload_exponent, product_exponent)
            elif control["tree"] or load:
                target = max(control["acc_exponent"], product_exponent,
                             preload_exponent if control["preload"] else -256)
                target = min(target, 255)
                control["acc_exponent"] = target
            else:
                target = front[index]
            if accumulate:
                front[index] = target
                last_write[index] = cycle
                if control["acc_close"]:
                    result = target
        if rng.random() < 0.2 and not control["tree"]:
            control.update(dump=1, dump_acc=rng.randint(0, 2))
        if rng.random() < 0.1 and (cycle + 1) not in model.vr_write_cycles:
            control.update(vr_load=1, vr_load_index=rng.randrange(words), vr_load_return=rng.randint(0, 1))
        if rng.random() < 0.35:
            norm = dict(norm_valid=1, norm_acc=rng.randint(0, 3), norm_pair=rng.choice([0, 0, 0, 2, 3]),
                        norm_exponent_select=rng.choice([N_FIELD, N_AUTOMATIC, N_KEEP]),
                        norm_exponent=arith.to_unsigned(rng.randint(-8, 40), 8), register_conj=rng.randint(0, 1),
                        register_tight=rng.randint(0, 1), norm_diagonal=rng.randint(0, 1))
            if norm["norm_pair"]:
                source_exponent = settled[0]
            elif norm["norm_acc"] == SOURCE_RESULT:
                source_exponent = settled_result
            else:
                source_exponent = settled[2 if norm["norm_acc"] == SOURCE_ACC2 else norm["norm_acc"]]
            if norm["norm_exponent_select"] == N_KEEP and not -128 <= source_exponent <= 127:
                norm["norm_exponent_select"] = N_AUTOMATIC
            if rng.random() < 0.4 and (cycle + 7) not in model.vr_write_cycles:
                norm.update(norm_to_vr=1, norm_vr_index=rng.randrange(words))
            control.update(norm)
        if rng.random() < 0.2:
            control.update(drive=1)
        control["acc_exponent"] = arith.to_unsigned(control["acc_exponent"], 9)
        sequence.cycle(control, bank=bank, loader=loader, partner=partner, broadcast=broadcast, returned=returned)
    sequence.idle(10)
    return len(sequence.cycles) - start


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write(sequence, path):
    model = sequence.model
    lines = ["%d" % len(sequence.cycles)]
    checked = 0
    for cycle, (control, bank, loader, partner, broadcast, returned, loop) in enumerate(sequence.cycles):
        outputs = model.outputs.get(cycle, {})
        fields = [hex_of(bank, 46), hex_of(loader, 46), hex_of(partner, 46), hex_of(broadcast, 46),
                  hex_of(returned, 46), str(int(loop))]
        fields += ["%x" % control[name] for name in FIELDS]
        drive = outputs.get("drive")
        tree = outputs.get("tree")
        word = outputs.get("word")
        fields += ["1" if drive is not None else "0", hex_of(drive or 0, 46)]
        fields += ["1" if tree else "0", hex_of(tree[0] if tree else 0, 48), hex_of(tree[1] if tree else 0, 48)]
        if word:
            fields += ["1", hex_of(word[0], 46), str(word[1]), str(word[2]), hex_of(word[3], 46)]
        else:
            fields += ["0", "0", "0", "0", "0"]
        checked += (drive is not None) + (tree is not None) + (word is not None)
        lines.append(" ".join(fields))
    assert max(model.outputs, default=0) < len(sequence.cycles), "results beyond the last cycle"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return checked


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    lanes = int(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) * 1000 + lanes)
    sequence = Sequence(lanes)
    sequence.idle(2)
    run_identity(sequence, rng)
    run_copies(sequence, rng, 40)
    run_q_vector(sequence, rng, 30)
    run_new_diagonal(sequence, rng, 30)
    run_rotation(sequence, rng, 40)
    run_entry_update(sequence, rng, 30)
    run_scalar_multiply(sequence, rng, 30)
    run_scalar_add(sequence, rng, 30)
    run_va_return(sequence, rng, 30)
    run_tree_passes(sequence, rng, 30)
    run_covariance(sequence, rng, 4, 50)
    run_random(sequence, rng, 6000)
    sequence.verify()
    checked = write(sequence, sys.argv[3])
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            for cycle, index, value in sorted(sequence.model.vr_writes):
                handle.write("%d VR 0 %d %s\n" % (cycle, index, hex_of(value, 46)))
    unused = [name for name in FIELDS if not sequence.counts.get(name)]
    if unused:
        raise AssertionError("fields never set: %s" % " ".join(unused))
    print("lanes %d: %d cycles, %d results, %d directed checks" % (lanes, len(sequence.cycles), checked,
                                                                  len(sequence.checks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
