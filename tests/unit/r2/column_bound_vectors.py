#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# column_bound_vectors.py : cycle trace of the column bound unit
# ----------------------------------------------------------------------------
"""Writes the cycle-by-cycle inputs and expected outputs of the column bound unit.

usage: column_bound_vectors.py LANES SEED OUTPUT

Values come from the revision-2 cycle model: DMAX and DFIN from its
start_dmax and track_diagonal, the xbnd reads and bounds from its _xbnd,
and the covariance bounds from the rule of its covariance (maximum in
column order, bound reads from the cycle after the last diagonal write).
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith      # noqa: E402
import arith_r2   # noqa: E402
import engine     # noqa: E402
import engine_r2  # noqa: E402
import program_r2 # noqa: E402

LATENCY   = engine_r2.BOUND_LATENCY
XE_COLUMN = engine_r2.XE_COLUMN
ZERO      = arith.zero_word()
FIELD_MAX = arith.FIELD_MAX
FIELD_MIN = arith.FIELD_MIN

# care bits of the checked outputs that are not defined in every cycle
CARE_DMAX   = 1
CARE_FINAL  = 2
CARE_ALL    = 8


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
class Words:
    """Diagonal words: random, zero, negative, saturated, extreme exponents,
    equal values in other forms, and words at the 2^-12 floor of a maximum."""

    def __init__(self, rng):
        self.rng = rng

    def exponent(self, low=-128, high=127):
        return int(self.rng.integers(low, high + 1))

    def random(self):
        kind = int(self.rng.integers(0, 12))
        rng = self.rng
        if kind == 0:
            return arith.pack(self.exponent(), 0, 0)
        if kind == 1:
            return arith.pack(self.exponent(), int(rng.integers(FIELD_MIN, FIELD_MAX + 1)),
                              int(rng.integers(FIELD_MIN, 0)))
        if kind == 2:
            return arith.pack(127, 0, FIELD_MAX)
        if kind == 3:
            return arith.pack(int(rng.choice([-128, 127])), 0, int(rng.integers(1, FIELD_MAX + 1)))
        if kind == 4:
            return arith.pack(self.exponent(), 0, FIELD_MIN)
        if kind == 5:
            return arith.pack(self.exponent(-128, -100), 0, int(rng.integers(1, 64)))
        mantissa = int(rng.integers(1, FIELD_MAX + 1)) >> int(rng.integers(0, 17))
        imaginary = int(rng.integers(-(1 << 12), 1 << 12)) if kind < 9 else 0
        return arith.pack(self.exponent(), imaginary, max(mantissa, 1))

    def same_value(self, word):
        """The value of word in another form where one exists."""
        exponent, imaginary, mantissa = arith.unpack(word)
        if mantissa != 0 and abs(mantissa) < (1 << 17) and exponent > -128:
            return arith.pack(exponent - 1, imaginary >> 1, mantissa * 2)
        if mantissa % 2 == 0 and exponent < 127:
            return arith.pack(exponent + 1, imaginary, mantissa // 2)
        return arith.pack(exponent, int(self.rng.integers(-8, 8)), mantissa)

    def near_floor(self, maximum):
        """A word at max * 2^-12, one step below or above it."""
        exponent, _, mantissa = arith.unpack(maximum)
        if mantissa <= 1 or exponent - 12 < -128:
            return self.random()
        if self.rng.random() < 0.5:
            step = int(self.rng.integers(-1, 2))
            value = min(max(mantissa + step, 1), FIELD_MAX)
            return arith.pack(exponent - 12, 0, value)
        # up to twice the floor, where the floor decides the bound
        value = int(self.rng.integers(mantissa, 2 * mantissa))
        if value > FIELD_MAX:
            return arith.pack(exponent - 11, 0, value >> 1)
        return arith.pack(exponent - 12, 0, value)

    def covariance(self):
        """Covariance diagonal words: positive or zero, real, at the automatic exponent."""
        kind = int(self.rng.integers(0, 6))
        if kind == 0:
            return ZERO
        value = int(self.rng.integers(1, 1 << 37)) >> int(self.rng.integers(0, 36))
        return arith.normalise(value, 0, 0)[0]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
class Trace:
    def __init__(self, lanes):
        self.lanes = lanes
        self.inputs = {}
        self.expected = {}
        self.end = 0

    def put(self, cycle, **values):
        self.inputs.setdefault(cycle, {}).update(values)
        self.end = max(self.end, cycle + 1)

    def expect(self, cycle, **values):
        self.expected.setdefault(cycle, {}).update(values)
        self.end = max(self.end, cycle + 1)

    def expect_range(self, first, last, **values):
        for cycle in range(first, last + 1):
            self.expect(cycle, **values)

    def write(self, path):
        lanes = self.lanes
        mask = (1 << 46) - 1
        with open(path, "w") as handle:
            handle.write("%d %d\n" % (lanes, self.end))
            for cycle in range(self.end):
                i = self.inputs.get(cycle, {})
                e = self.expected.get(cycle, {})
                valid = sum(1 << lane for lane in i.get("words", {}))
                finished = sum(1 << lane for lane in i.get("finished", ()))
                words = [i.get("words", {}).get(lane, 0) for lane in range(lanes)]
                care = (CARE_DMAX if "dmax" in e else 0) | (CARE_FINAL if "final" in e else 0) | CARE_ALL
                if i.get("reset") or cycle < 3:
                    care = 0
                read = e.get("read")
                write = e.get("write")
                busy = (1 << read[0]) if read else 0
                fields = [
                    i.get("reset", 0), valid, finished, i.get("start", 0), i.get("last", 0),
                    i.get("covariance", 0), i.get("dfin", 0), i.get("dfin_word", 0) & mask,
                    i.get("xbnd", 0), i.get("column", 0), i.get("grant", 1), i.get("read_word", 0) & mask]
                fields += [word & mask for word in words]
                fields += [
                    care, 1 if read else 0, read[0] if read else 0, read[1] if read else 0, busy,
                    1 if write else 0, write[0] if write else 0, (write[1] & 0xFF) if write else 0,
                    e.get("port_next", 0), e.get("dmax", 0) & mask, e.get("final", 0),
                    e.get("pending", 0)]
                handle.write(" ".join("%x" % value for value in fields) + "\n")


class Scenario:
    """Drives the model and the trace together, pass by pass."""

    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.rng = np.random.default_rng([seed, lanes, 29])
        self.words = Words(self.rng)
        self.trace = Trace(lanes)
        self.machine = engine_r2.MachineR2(program_r2.build_program(lanes), lanes)
        self.cycle = 4
        self.pending = {}          # column -> (set cycle, clear cycle)
        self.dmax_from = None      # cycle from which dmax_word holds the final DMAX
        self.final_from = None
        for cycle in range(3):
            self.trace.put(cycle, reset=1)
        self.quiet_from = 3

    # checks that hold until the next pass changes them
    def close_holds(self, until):
        m = self.machine
        if self.dmax_from is not None:
            self.trace.expect_range(self.dmax_from, until, dmax=m.dmax)
        if self.final_from is not None:
            self.trace.expect_range(self.final_from, until, final=1)

    def pending_bits(self, first, last):
        for cycle in range(first, last + 1):
            value = 0
            for column, spans in self.pending.items():
                for start, clear in spans:
                    if start <= cycle < clear:
                        value |= 1 << column
            self.trace.expect(cycle, pending=value)

    def bank_write(self, column, word):
        bank, address = engine.matrix_location(column, column)
        self.machine.banks[bank][address] = word

    def run_reads(self, reads, first, covariance, refused=()):
        """Expected reads, bank data, exponent writes and ESQ of one run."""
        m = self.machine
        trace = self.trace
        cycle = reads[0] if reads else None
        placed = []
        for column in range(first, 16):
            while cycle in refused:
                bank, address = engine.matrix_location(column, column)
                trace.expect(cycle, read=(bank, address))
                trace.put(cycle, grant=0)
                cycle += 1
            bank, address = engine.matrix_location(column, column)
            trace.expect(cycle, read=(bank, address))
            trace.put(cycle + 1, read_word=m.banks[bank][address])
            value = m.exponents[XE_COLUMN + column]
            trace.expect(cycle + LATENCY - 1, write=(XE_COLUMN + column, value))
            if not covariance:
                trace.expect(cycle + LATENCY - 2, port_next=1)
            self.pending.setdefault(column, [])
            self.pending[column][-1] = (self.pending[column][-1][0], cycle + LATENCY)
            placed.append(cycle)
            cycle += 1
        return placed[-1] + LATENCY

    # ------------------------------------------------------------------------
    def covariance(self, zero=False):
        """Covariance diagonal: 8 words, each written to (i, i) and (15-i, 15-i)."""
        m = self.machine
        trace = self.trace
        values = [ZERO if zero else self.words.covariance() for _ in range(8)]
        if self.rng.random() < 0.5:
            values[int(self.rng.integers(0, 8))] = values[int(self.rng.integers(0, 8))]
        words = {}
        for index in range(8):
            words[index] = values[index]
            words[15 - index] = values[index]
        maximum = ZERO
        for column in range(16):
            if arith_r2.exact_greater(words[column], maximum):
                maximum = words[column]
        bounds = [arith.exponent_bound(maximum, words[column]) for column in range(16)]

        cycle = self.cycle
        first_write = cycle
        self.close_holds(first_write)
        self.dmax_from = self.final_from = None
        for column in range(16):
            self.pending.setdefault(column, []).append((first_write + 1, 10 ** 9))
        for batch in range(0, 8, self.lanes):
            indices = list(range(batch, min(batch + self.lanes, 8)))
            for mirrored in (False, True):
                trace.put(cycle, covariance=1,
                          words={lane: words[15 - index if mirrored else index]
                                 for lane, index in enumerate(indices)})
                last = cycle
                cycle += 1 + int(self.rng.integers(0, 3))
        trace.put(first_write, start=1)
        trace.put(last, last=1)
        trace.expect_range(first_write + 1, last, final=0)
        for column in range(16):
            self.bank_write(column, words[column])
            m.exponents[XE_COLUMN + column] = bounds[column]
        m.dmax = maximum
        m.dfin = maximum
        m.dmax_final = last
        reads = [last + 1 + column for column in range(16)]
        done = self.run_reads(reads, 0, True)
        self.dmax_from = last + 2
        self.final_from = last + 1
        self.cycle = done + int(self.rng.integers(1, 6))

    def dfin_pass(self, word=None):
        m = self.machine
        if word is None:
            word = self.words.random() if self.rng.random() < 0.3 else engine_r2.bank_word(m, 0, 0)
        self.bank_write(0, word)
        self.trace.put(self.cycle, dfin=1, dfin_word=word)
        m.dfin = word
        self.cycle += 3 + int(self.rng.integers(0, 3))

    def step(self, k, early=None, refused=False, tiny=False, floor=False):
        """New-diagonal pass of step k, then xbnd of columns k+1 to 15."""
        m = self.machine
        trace = self.trace
        columns = list(range(k + 1, 16))
        rounds = engine_r2.rounds(self.lanes, columns)
        words = {}
        pool = []
        maximum = m.dfin
        for column in columns:
            choice = float(self.rng.random())
            if tiny:
                word = arith.pack(-128, 0, int(self.rng.integers(-4, 1 << 17)))
            elif floor:
                word = self.words.near_floor(maximum)
            elif pool and choice < 0.15:
                word = self.words.same_value(pool[int(self.rng.integers(0, len(pool)))])
            elif pool and choice < 0.25:
                word = pool[int(self.rng.integers(0, len(pool)))]
            elif choice < 0.4:
                word = self.words.near_floor(maximum)
            else:
                word = self.words.random()
            words[column] = word
            pool.append(word)
            if arith_r2.exact_greater(word, maximum):
                maximum = word

        first_write = self.cycle
        write_cycles = []
        cycle = first_write
        for _ in rounds:
            write_cycles.append(cycle)
            cycle += 1 + (int(self.rng.integers(0, 3)) if self.rng.random() < 0.4 else 0)
        last = write_cycles[-1]
        if early is None:
            early = float(self.rng.random()) < 0.3
        if early:
            issue = first_write - int(self.rng.integers(1, 4))
        else:
            issue = last + int(self.rng.integers(-2, 5))
        self.close_holds(min(first_write, issue))
        self.dmax_from = self.final_from = None

        m.start_dmax()
        for batch, cycle in zip(rounds, write_cycles):
            lanes = {engine_r2.owner(self.lanes, column): words[column] for column in batch}
            finished = [engine_r2.owner(self.lanes, k + 1)] if k + 1 in batch else []
            trace.put(cycle, words=lanes, finished=finished)
            for column in batch:
                m.track_diagonal(column, words[column], column == k + 1)
                self.bank_write(column, words[column])
                bank, _ = engine.matrix_location(column, column)
                m.bank_land[bank] = max(m.bank_land[bank], cycle)
        trace.put(first_write, start=1)
        trace.put(last, last=1)
        m.dmax_final = last

        trace.put(issue, xbnd=1, column=k + 1)
        for column in columns:
            self.pending.setdefault(column, []).append((issue + 1, 10 ** 9))
        before = set(m.ports.reads)
        m._xbnd(issue, {"x": 0, "first": k + 1})
        reads = sorted(cycle for cycle, _ in set(m.ports.reads) - before)
        refusals = ()
        if refused:
            refusals = (reads[0] + 2, reads[0] + 5, reads[0] + 6)
        done = self.run_reads(reads, k + 1, False, refusals)
        trace.expect_range(min(first_write, issue) + 1, last, final=0)
        self.dmax_from = last + 2
        self.final_from = last + 1
        self.cycle = max(done, last) + int(self.rng.integers(1, 8))

    def empty_run(self):
        """xbnd of no column after one more pass over column 15 alone."""
        m = self.machine
        trace = self.trace
        self.close_holds(self.cycle)
        self.dmax_from = self.final_from = None
        word = self.words.random()
        m.start_dmax()
        lane = engine_r2.owner(self.lanes, 15)
        trace.put(self.cycle, words={lane: word}, start=1, last=1)
        m.track_diagonal(15, word, False)
        self.bank_write(15, word)
        trace.put(self.cycle + 2, xbnd=1, column=16)
        self.dmax_from = self.cycle + 2
        self.final_from = self.cycle + 1
        self.cycle += 6

    def reset(self):
        """Reset in the middle of a run, then a covariance from the first cycle after it."""
        m = self.machine
        trace = self.trace
        cycle = self.cycle
        self.close_holds(cycle)
        trace.put(cycle, xbnd=1, column=3)
        trace.put(cycle + 1, words={0: self.words.random()}, start=1, last=1)
        for offset, column in enumerate((3, 4)):
            bank, address = engine.matrix_location(column, column)
            trace.expect(cycle + 2 + offset, read=(bank, address))
        for column in range(3, 16):
            self.pending.setdefault(column, []).append((cycle + 1, cycle + 5))
        for offset in range(4, 6):
            trace.put(cycle + offset, reset=1)
        quiet = cycle + 6
        m.dmax = ZERO
        m.dfin = ZERO
        self.dmax_from = quiet
        self.final_from = quiet
        self.quiet_from = quiet
        self.cycle = quiet
        self.close_holds(quiet)
        self.dmax_from = self.final_from = None

    def finish(self):
        self.close_holds(self.cycle + 4)
        self.trace.put(self.cycle + 4)


def build(lanes, seed):
    scenario = Scenario(lanes, seed)
    scenario.covariance()
    for detection in range(3):
        scenario.dfin_pass()
        for k in range(14):
            scenario.step(k, refused=(detection == 1 and k == 3))
        scenario.empty_run()
        scenario.covariance()
    scenario.dfin_pass(arith.pack(-128, 0, -5))
    scenario.step(0, early=True)
    scenario.step(1, early=False)
    for mantissa in (185363, 185364, 131072, FIELD_MAX):
        scenario.dfin_pass(arith.pack(int(scenario.rng.integers(-100, 100)), 0, mantissa))
        scenario.step(0, floor=True)
    scenario.covariance(zero=True)
    scenario.dfin_pass(arith.pack(-128, 0, 3))
    scenario.step(0, tiny=True)
    scenario.reset()
    scenario.covariance()
    scenario.dfin_pass()
    scenario.step(0)
    scenario.finish()

    # reads and writes outside the runs are expected idle
    trace = scenario.trace
    for cycle in range(trace.end):
        trace.expected.setdefault(cycle, {})
    scenario.pending_bits(0, trace.end - 1)
    return trace


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    lanes = int(sys.argv[1])
    seed = int(sys.argv[2])
    build(lanes, seed).write(sys.argv[3])


if __name__ == "__main__":
    main()
