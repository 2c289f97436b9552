# ----------------------------------------------------------------------------
# rotation_unit_vectors.py : rotation unit cycle trace from the model
# ----------------------------------------------------------------------------
"""Cycle trace of the revision-2 rotation unit, from the model's scalar issue.

Scalar instructions are placed and computed by MachineR2 itself (_scalar1
and the QR operations), so that issue cycles, latencies and values are the
model's. Lane traffic (broadcast reads, lane writes, tree adds, VA return) is
placed beside them under the model's scoreboard rules. A VA return holds the
VA read port and the normaliser for a window of one to four cycles around
its issue, as a pass in the lane control's pass state does, and the
broadcast register also loads in cycles in which no group reads a scalar.

usage: rotation_unit_vectors.py COUNT SEED OUTPUT [--break-value NAME]
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

import arith        # noqa: E402
import arith_r2     # noqa: E402
import engine       # noqa: E402
import engine_r2    # noqa: E402
import program_r2   # noqa: E402
import unit_vectors  # noqa: E402

# ----------------------------------------------------------------------------
# Trace fields
# ----------------------------------------------------------------------------
FIELDS = [
    ("threshold", 16), ("source_limit", 4), ("sweep_limit", 6),
    ("command_valid", 1), ("command_op", 6), ("command_dst", 5), ("command_a", 5), ("command_b", 5),
    ("command_imm", 8), ("command_word", 46), ("command_exponent", 8), ("load_word", 46), ("dmax_word", 46),
    ("broadcast_load", 1), ("broadcast_index", 5), ("lane_write", 1), ("lane_write_index", 5),
    ("lane_write_word", 46), ("return_held", 1), ("return_entry", 4), ("return_scalar", 1),
    ("return_register", 5), ("tree_valid", 1), ("tree_first", 1), ("tree_index", 4), ("tree_real", 48),
    ("tree_imaginary", 48), ("tree_exponent", 9),
    ("expect_write", 1), ("expect_write_index", 5), ("expect_write_word", 46),
    ("check_broadcast", 1), ("expect_broadcast", 46), ("check_return", 1), ("expect_return", 46),
    ("check_exponent", 1), ("expect_exponent_index", 5), ("expect_exponent_value", 8),
    ("check_operand", 1), ("expect_operand", 46), ("check_givens", 1), ("expect_givens", 46),
    ("check_qr", 1), ("expect_qr_done", 1), ("expect_rotation_count", 5),
    ("check_source", 1), ("expect_source_count", 3), ("expect_source_index", 16),
    ("context_start", 1), ("return_issued", 1),
]
WIDTHS = dict(FIELDS)

OPCODES = engine_r2.OPCODES_R2
KEPT = ["smov", "sneg", "sconj", "sre", "ssign", "sadd", "ssub", "smul", "smulc", "smag", "smax", "sscale",
        "srsqrt", "srecip", "sldi", "sld", "sva", "sxew", "sxei", "sxn", "sdmax"]
READS_B = engine.SCALAR_READS_B
START = 4


class Trace:
    def __init__(self, rng, value_fault=None):
        self.rng = rng
        self.lines = {}
        self.value_fault = value_fault
        self.machine = engine_r2.MachineR2(engine_r2.ProgramR2(2), 2, words=[0] * engine_r2.MAIN_WORDS,
                                           sub_words=[0] * engine_r2.SUB_WORDS)
        self.machine.context.update(threshold=0x200, limit=4, sweep_limit=engine.SWEEP_LIMIT)
        self.cursor = START
        self.broadcast_cycles = set()
        self.broadcast_words = {}
        self.broadcast_loads = set()
        self.return_cycles = set()
        self.tree_cycles = set()
        self.b_read_cycles = set()
        self.normalise_cycles = set()
        self.write_cycles = {}
        self.counts = {}
        self.saturations = 0
        self.saturation_cycles = set()

    def line(self, cycle):
        return self.lines.setdefault(cycle, {})

    def set(self, cycle, **fields):
        line = self.line(cycle)
        for key, value in fields.items():
            if key in line and line[key] != value:
                raise AssertionError("cycle %d: %s set twice" % (cycle, key))
            line[key] = value

    def expect_write(self, cycle, register, word):
        if cycle in self.write_cycles:
            raise AssertionError("two scalar writes in cycle %d" % cycle)
        self.write_cycles[cycle] = register
        self.set(cycle, expect_write=1, expect_write_index=register, expect_write_word=word)

    def random_word(self, wide=False):
        rng = self.rng
        if rng.random() < 0.05:
            return arith.zero_word()
        exponent = rng.randint(-128, 127) if wide else rng.randint(-24, 24)
        return arith.pack(exponent, unit_vectors.random_signed(rng, 19), unit_vectors.random_signed(rng, 19))

    # ------------------------------------------------------------------------
    # Scalar instructions, placed and computed by the model
    # ------------------------------------------------------------------------
    def issue(self, name, dst=0, a=0, b=0, imm=0, word=0, bank=0, address=0):
        m = self.machine
        fields = {"dst": dst, "a": a, "b": b, "imm": imm, "bank": bank, "address": address}
        if name == "sldi":
            fields = {"dst": dst, "value": word}
        saturation_before = m.context["saturation"]
        m.context["saturation"] = False
        if name in engine.QR_OPS:
            when = m._scalar(self.cursor, name, dict(fields))
        elif name == "angle":
            when = m._angle(self.cursor, dict(fields, count=0, x=0, xmask=0))
            m.scalar_last_read[a] = max(m.scalar_last_read[a], when)
            self.set(when + 1, check_operand=1, expect_operand=m.scalars[a])
        else:
            when = m._scalar1(self.cursor, name, fields)
        if m.context["saturation"] and name != "strld":
            latency = engine_r2.R2_LATENCY.get(name, engine.SCALAR_LATENCY.get(name))
            self.saturation_cycles.add(when + latency)
        m.context["saturation"] = saturation_before or m.context["saturation"]
        self.set(when, command_valid=1, command_op=OPCODES[name], command_dst=dst, command_a=a, command_b=b,
                 command_imm=arith.to_unsigned(imm, 8), command_word=word)
        latency = engine_r2.R2_LATENCY.get(name)
        if name == "strst":
            latency = engine.SCALAR_LATENCY["strst"]
        if name in engine_r2.R2_WRITES or name == "strst":
            word = m.scalars[dst] ^ (1 if name == self.value_fault else 0)
            self.expect_write(when + latency - 1, dst, word)
        if name in ("sxew", "sxei"):
            self.set(when + 1, check_exponent=1, expect_exponent_index=dst,
                     expect_exponent_value=arith.to_unsigned(m.exponents[dst], 8))
        if name in READS_B:
            self.b_read_cycles.add(when)
        if name in engine_r2.NORMALISED_SCALARS:
            self.normalise_cycles.add(when)
        self.counts[name] = self.counts.get(name, 0) + 1
        self.cursor = max(when + 1, m.hold_until)
        return when

    def random_op(self):
        m = self.machine
        rng = self.rng
        name = rng.choice(KEPT)
        dst = rng.randint(0, 31)
        a = rng.randint(0, 31)
        b = rng.randint(0, 31)
        if name in ("sscale", "sxew"):
            imm = rng.randint(-20, 20)
        else:
            imm = rng.randint(-128, 127)
        if name == "sldi":
            return self.issue(name, dst=dst, word=self.random_word(wide=rng.random() < 0.2))
        if name == "sld":
            bank = rng.randint(0, 15)
            address = rng.randint(0, 31)
            m.banks[bank][address] = self.random_word()
            when = self.issue(name, dst=dst, bank=bank, address=address)
            self.set(when + 1, load_word=m.banks[bank][address])
            return when
        if name == "sdmax":
            m.dmax = self.random_word()
            when = self.issue(name, dst=dst)
            self.set(when + 1, dmax_word=m.dmax)
            return when
        if name == "sva":
            a = rng.randint(0, 15)
        if name in ("sxew", "sxei"):
            dst = rng.randint(0, 31)
        if name == "sxn":
            b = rng.randint(0, 31)
            m.exponents[b] = arith.clamp(arith.unpack(m.scalars[a])[0] + rng.randint(-3, 3), -128, 127)
            when = self.issue(name, dst=dst, a=a, b=b)
            self.set(when, command_exponent=arith.to_unsigned(m.exponents[b], 8))
            return when
        return self.issue(name, dst=dst, a=a, b=b, imm=imm)

    # ------------------------------------------------------------------------
    # Lane traffic beside the instruction issued in cycle t
    # ------------------------------------------------------------------------
    def broadcast(self, t, register):
        m = self.machine
        if t in self.broadcast_cycles or m.scalar_ready[register] > t:
            return False
        self.broadcast_cycles.add(t)
        self.broadcast_loads.add(t)
        m.scalar_last_read[register] = max(m.scalar_last_read[register], t)
        self.set(t, broadcast_load=1, broadcast_index=register)
        self.broadcast_words[t] = m.scalars[register]
        self.counts["broadcast"] = self.counts.get("broadcast", 0) + 1
        return True

    def broadcast_idle(self, t):
        """A presented group that reads a scalar and does not issue."""
        if t in self.broadcast_cycles:
            return False
        self.broadcast_cycles.add(t)
        self.broadcast_loads.add(t)
        self.set(t, broadcast_load=1, broadcast_index=self.rng.randint(0, 31))
        self.counts["idle broadcast load"] = self.counts.get("idle broadcast load", 0) + 1
        return True

    def scalar_write_allowed(self, register, port):
        m = self.machine
        return (port not in m.pipe_writes and port not in self.write_cycles
                and m.scalar_last_read[register] + 1 <= port and m.scalar_ready[register] <= port + 1)

    def lane_write(self, t, register):
        m = self.machine
        port = t + engine_r2.NORMALISED
        if not self.scalar_write_allowed(register, port):
            return False
        word = self.random_word()
        m.scalars[register] = word
        m.scalar_ready[register] = port + 1
        m.pipe_writes.add(port)
        self.set(port, lane_write=1, lane_write_index=register, lane_write_word=word)
        self.expect_write(port, register, word)
        self.counts["lane write"] = self.counts.get("lane write", 0) + 1
        return True

    def tree_add(self, t, entry, first):
        m = self.machine
        if t in self.tree_cycles or m.va_last_read[entry] > t:
            return False
        real = unit_vectors.random_signed(self.rng, 44)
        imaginary = unit_vectors.random_signed(self.rng, 44)
        # a later add drives an exponent of its own, which EVA must ignore
        exponent = self.rng.randint(-256, 254)
        if first:
            exponent = self.rng.randint(-256, 254) if self.rng.random() < 0.3 else self.rng.randint(-60, 60)
            m.va_exponent[entry] = exponent
            m.tree[entry] = (arith.wrap(real, 48), arith.wrap(imaginary, 48))
        else:
            m.tree[entry] = arith_r2.add_pairs(m.tree[entry], (real, imaginary))
        m.va_ready[entry] = max(m.va_ready[entry], t + 1)
        self.tree_cycles.add(t)
        self.set(t, tree_valid=1, tree_first=int(first), tree_index=entry, tree_real=arith.to_unsigned(real, 48),
                 tree_imaginary=arith.to_unsigned(imaginary, 48), tree_exponent=arith.to_unsigned(exponent, 9))
        self.counts["tree add"] = self.counts.get("tree add", 0) + 1
        return True

    def va_return(self, t, entry, register=None):
        m = self.machine
        if t in self.normalise_cycles or t in self.return_cycles or m.va_ready[entry] > t:
            return False
        port = t + engine_r2.VA_RETURN
        if register is not None and not self.scalar_write_allowed(register, port):
            return False
        word, saturated = arith.normalise(m.tree[entry][0], m.tree[entry][1], m.va_exponent[entry])
        if saturated:
            self.saturation_cycles.add(t + 6)
        m.va_last_read[entry] = max(m.va_last_read[entry], t)
        m.return_reads.add(t)
        self.return_cycles.add(t)
        # the hold reaches back only over cycles without a normalising instruction;
        # the model keeps later ones out of it
        first = t - 1 if self.rng.random() < 0.3 and t - 1 not in self.normalise_cycles else t
        last = t + self.rng.choice((0, 0, 1, 2))
        m.return_passes = (m.return_passes + [(first, last)])[-16:]
        for cycle in range(first, last + 1):
            self.set(cycle, return_held=1)
        self.set(t, return_entry=entry)
        self.set(t + 1, return_issued=1)
        self.set(t + engine_r2.VA_RETURN - 1, check_return=1, expect_return=word)
        if register is not None:
            m.scalars[register] = word
            m.scalar_ready[register] = port + 1
            m.pipe_writes.add(port)
            self.set(t + 1, return_scalar=1, return_register=register)
            self.expect_write(port, register, word)
        self.counts["VA return"] = self.counts.get("VA return", 0) + 1
        return True

    def traffic(self, t):
        rng = self.rng
        if rng.random() < 0.5:
            self.broadcast(t, rng.randint(0, 31))
        if rng.random() < 0.3:
            self.broadcast_idle(t + 1)
        if rng.random() < 0.15:
            self.lane_write(t, rng.randint(0, 31))
        if rng.random() < 0.4:
            self.tree_add(t, rng.randint(0, 15), first=rng.random() < 0.3)
        if rng.random() < 0.25:
            self.va_return(t, rng.randint(0, 15), rng.randint(0, 31) if rng.random() < 0.4 else None)

    # ------------------------------------------------------------------------
    # Directed parts
    # ------------------------------------------------------------------------
    def pairing_chain(self):
        """The Wilkinson shift and one coefficient chain of the pairing, as the program issues them."""
        for register, word in ((program_r2.ONE, arith_r2.ONE_WORD), (program_r2.P_EPSILON, arith.pack(-59, 0, 1 << 16)),
                               (program_r2.P_WEIGHT, arith.pack(0, 1 << 15, 3 << 14)),
                               (program_r2.P_IMAGINARY, arith.pack(0, 1 << 17, 0)),
                               (program_r2.P_MINUS_J, arith.pack(0, -(1 << 17), 0))):
            self.issue("sldi", dst=register, word=word)
        trace = self

        class Issuer:
            def __getattr__(self, name):
                def op(dst, a=0, b=0, imm=0):
                    when = trace.issue(name, dst=dst, a=a, b=b, imm=imm)
                    trace.traffic_light(when)
                return op

        for _ in range(2):
            for index in range(8):
                self.issue("sldi", dst=engine_r2.P_ENTRY + index, word=self.random_word())
            program_r2.wilkinson_r2(Issuer())
            program_r2.givens_r2(Issuer(), rotation=0)

    def traffic_light(self, t):
        if self.rng.random() < 0.5:
            self.broadcast(t, self.rng.randint(0, 31))

    def qr_run(self, diagonal, off, diagonal_base, off_base, threshold, limit, sweep_limit):
        m = self.machine
        m.context.update(threshold=threshold, limit=limit, sweep_limit=sweep_limit)
        common = arith.common_exponent_for([arith.unpack(word)[0] for word in diagonal + off])
        self.saturations += sum(1 for word in diagonal + off if arith.tridiagonal_load(word, common)[1])
        for index, word in enumerate(diagonal):
            self.issue("sldi", dst=diagonal_base + index, word=word)
        for index, word in enumerate(off):
            self.issue("sldi", dst=off_base + index, word=word)
        when = self.issue("strld", a=diagonal_base, b=off_base)
        self.set(when, threshold=threshold, source_limit=limit + 8, sweep_limit=sweep_limit)
        self.issue("sqrinit")
        while True:
            when = self.issue("sqrsweep")
            done = m.qr["done"]
            self.set(when + m.tridiagonal.tests + 3, check_qr=1, expect_qr_done=int(done),
                     expect_rotation_count=0 if done else m.qr["count"])
            if done:
                break
            for _ in range(m.qr["count"]):
                when = self.issue("sgivens")
                self.set(when + engine.GIVENS_COEFFICIENTS, check_givens=1, expect_givens=m.givens_word)
        for index in range(16):
            self.issue("strst", dst=16 + index, a=index)
        when = self.issue("ssrc")
        index_word = 0
        for position, value in enumerate(m.signal[:4]):
            index_word |= value << (4 * position)
        self.set(when + engine.SOURCE_SELECT + 1, check_source=1, expect_source_count=m.sources,
                 expect_source_index=index_word)

        # the next detection's wcov clears NSRC and IDX0..IDX3
        start = when + engine.SOURCE_SELECT + 3
        self.set(start, context_start=1)
        self.set(start + 1, check_source=1, expect_source_count=0, expect_source_index=0)
        m.sources = 0
        m.signal = [0, 0, 0, 0]
        self.counts["context start"] = self.counts.get("context start", 0) + 1
        self.cursor = start + 2


def build(count, seed, value_fault=None):
    rng = random.Random(seed)
    trace = Trace(rng, value_fault)
    m = trace.machine

    # every register and VA entry starts known
    for register in range(32):
        trace.issue("sldi", dst=register, word=trace.random_word())
    for entry in range(16):
        while not trace.tree_add(trace.cursor, entry, first=True):
            trace.cursor += 1
        trace.cursor += 1

    # random single-word operations with lane traffic beside them
    for _ in range(count):
        if rng.random() < 0.03:
            when = trace.issue("angle", dst=rng.randint(0, 7), a=rng.randint(0, 31))
        else:
            when = trace.random_op()
        trace.traffic(when)

    # lone lane traffic, so that the clock gate opens for each on its own
    for _ in range(24):
        t = trace.cursor + 16
        kind = rng.randint(0, 3)
        if kind == 0:
            trace.broadcast(t, rng.randint(0, 31))
        elif kind == 1:
            trace.lane_write(t, rng.randint(0, 31))
        elif kind == 2:
            trace.tree_add(t, rng.randint(0, 15), first=rng.random() < 0.5)
        else:
            trace.va_return(t, rng.randint(0, 15), rng.randint(0, 31))
        trace.cursor = t + 1
    trace.cursor += 16

    # the pairing chain as the program issues it
    trace.pairing_chain()

    # reciprocals whose exponent reaches the top of the range, where the
    # square of the root clamps or saturates
    for exponent in (-128, -127, -126, -125, -124):
        for mantissa in ((1 << 17), (1 << 17) + 12345, 3 << 16, (1 << 18) - 1, (1 << 16), (1 << 16) + 999):
            trace.issue("sldi", dst=30, word=arith.pack(exponent, 0, mantissa))
            trace.issue("srecip", dst=31, a=30)

    # tridiagonal loads as the program places them and the other way round, then QR
    import numpy  # noqa: F401  (qr_words needs it)
    settings = [(0x200, 4, 40), (0xFFFF, 2, 40), (0x0001, 3, 2), (0x4000, 7, 40)]
    for run, (threshold, limit, sweep_limit) in enumerate(settings):
        diagonal, off = unit_vectors.qr_words(rng)
        if run == 1:
            off = [arith.zero_word()] * 15
        bases = (program_r2.QR_WORDS, program_r2.QR_OFF) if run != 3 else (0, 16)
        trace.qr_run(diagonal, off, *bases, threshold=threshold, limit=limit, sweep_limit=sweep_limit)

    # every register through the broadcast at the end
    cycle = max([trace.cursor] + m.scalar_ready[:32] + [c + 1 for c in trace.lines]) + 1
    for register in range(32):
        trace.broadcast(cycle, register)
        cycle += 1
    end = cycle + 4

    # broadcast_word holds S[index] from t + 1 up to the next load of the register
    loads = sorted(trace.broadcast_loads)
    for t in sorted(trace.broadcast_words):
        following = min([load for load in loads if load > t] + [end - 1])
        for hold in range(t + 1, following + 1):
            trace.set(hold, check_broadcast=1, expect_broadcast=trace.broadcast_words[t])

    lines = []
    for cycle in range(end):
        line = trace.lines.get(cycle, {})
        lines.append(" ".join("%x" % arith.to_unsigned(line.get(name, 0), width) for name, width in FIELDS))
    return trace, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("count", type=int)
    parser.add_argument("seed", type=int)
    parser.add_argument("output")
    parser.add_argument("--break-value", help="flip bit 0 of every expected result of this operation (bench self-check)")
    arguments = parser.parse_args()
    trace, lines = build(arguments.count, arguments.seed, arguments.break_value)
    missing = [name for name in KEPT + ["strld", "strst", "sqrinit", "sqrsweep", "sgivens", "ssrc",
                                        "angle", "broadcast", "idle broadcast load", "lane write", "tree add",
                                        "VA return"]
               if trace.counts.get(name, 0) == 0]
    if missing:
        print("rotation_unit_vectors: nothing issued of %s" % ", ".join(missing))
        return 1
    # two saturations in one cycle give one pulse; the flag is kept per detection
    with open(arguments.output, "w") as handle:
        handle.write("%d %d %d\n" % (len(lines), len(FIELDS), trace.saturations + len(trace.saturation_cycles)))
        handle.write("\n".join(lines) + "\n")
    print("rotation_unit_vectors: %d cycles, %s" % (len(lines), ", ".join(
        "%s %d" % item for item in sorted(trace.counts.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
