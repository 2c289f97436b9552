#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# store_trace_r2.py : store write trace of the cycle model
# ----------------------------------------------------------------------------
"""Writes every store write of the revision-2 cycle model with its landing cycle.

usage: store_trace_r2.py CASES --lanes N --out TRACE [--detections COUNT]

The detections of a case file run back to back, as the case generator runs
them. A line gives the cycle at whose end the store takes the value, which is
the clock edge at which the RTL writes it. Every value is recorded at the
cycle that the model places for its write, and no line kind is marked.
"""

import argparse
import collections
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith         # noqa: E402
import engine        # noqa: E402
import engine_r2     # noqa: E402
import gen_cases_r2  # noqa: E402
import program_r2    # noqa: E402

KINDS = ("BANK", "VR", "S", "XE", "VA", "RESULT")


class TraceError(RuntimeError):
    pass


# ----------------------------------------------------------------------------
# Stores that report their writes
# ----------------------------------------------------------------------------
class RecordedList(list):

    def __init__(self, values, machine, kind, prefix=()):
        super().__init__(values)
        self.machine = machine
        self.kind = kind
        self.prefix = prefix

    def __setitem__(self, index, value):
        super().__setitem__(index, value)
        self.machine.store_written(self.kind, self.prefix + (index,), value)


# ----------------------------------------------------------------------------
# Recording machine
# ----------------------------------------------------------------------------
class StoreTraceMachine(engine_r2.MachineR2):

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.store_events = []
        self.announced = collections.defaultdict(collections.deque)
        self.unplaced = collections.defaultdict(collections.deque)
        self.written = collections.defaultdict(list)
        self.capture = None
        self.emitted = None
        self.covariance_words = None
        self.covariance_exponents = None
        self.banks = [RecordedList(words, self, "BANK", (bank,)) for bank, words in enumerate(self.banks)]
        self.vr = [RecordedList(words, self, "VR", (lane,)) for lane, words in enumerate(self.vr)]
        self.scalars = RecordedList(self.scalars, self, "S")
        self.exponents = RecordedList(self.exponents, self, "XE")
        self.tree = RecordedList(self.tree, self, "VA")

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------
    def record(self, cycle, kind, key, value, captured=False):
        if captured:
            self.written[(kind,) + key].append(value)
        if kind == "VA":
            value = (value, self.va_exponent[key[0]])
        self.store_events.append((cycle, KINDS.index(kind), key, len(self.store_events), kind, value))

    # A lane group announces its writes with their delays, and the pass forms
    # the values before or after the group; each value takes the oldest
    # announcement of its store, whichever comes first.
    def store_written(self, kind, key, value):
        if self.capture is not None:
            self.capture.append((kind, key, value))
            return
        store = (kind,) + key
        if kind != "VA" or self.announced[store]:
            self.written[store].append(value)
        if self.announced[store]:
            self.record(self.announced[store].popleft(), kind, key, value)
        elif kind == "VA":
            # The model clears an entry at the start of a pass. The RTL has no
            # such write, since the first total of the pass replaces the entry.
            if value != (0, 0):
                raise TraceError("VA%d written without a tree add" % key[0])
        elif kind == "XE":
            raise TraceError("XE%d written outside a rotation unit operation, xbnd or covariance" % key[0])
        else:
            self.unplaced[store].append(value)

    def announce(self, cycle, kind, key):
        store = (kind,) + key
        if self.unplaced[store]:
            self.record(cycle, kind, key, self.unplaced[store].popleft())
        else:
            self.announced[store].append(cycle)

    def captured(self, method, *arguments):
        """Runs a model method with its store writes held back; returns (result, writes)."""
        if self.capture is not None:
            raise TraceError("nested store capture")
        self.capture = []
        try:
            result = method(*arguments)
            writes = self.capture
        finally:
            self.capture = None
        return result, writes

    # ------------------------------------------------------------------------
    # Lane groups: writes land at t + delay, scalar and VA one cycle earlier
    # ------------------------------------------------------------------------
    def group(self, reads=(), writes=(), vr_reads=(), vr_writes=(), scalars=(), scalar_writes=(),
              exps=(), va_reads=(), va_writes=(), kind="lane"):
        t = super().group(reads, writes, vr_reads, vr_writes, scalars, scalar_writes, exps, va_reads,
                          va_writes, kind)
        for bank, address, delay in writes:
            self.announce(t + delay, "BANK", (bank, address))
        for lane, word, delay in vr_writes:
            self.announce(t + delay, "VR", (lane, word))
        for register, delay in scalar_writes:
            self.announce(t + delay - 1, "S", (register,))
        for entry, delay in va_writes:
            self.announce(t + delay - 1, "VA", (entry,))
        return t

    # ------------------------------------------------------------------------
    # Rotation unit and column bound unit: the cycle before the register is ready
    # ------------------------------------------------------------------------
    def ready_writes(self, method, *arguments):
        result, writes = self.captured(method, *arguments)
        seen = set()
        for kind, key, value in writes:
            if kind not in ("S", "XE") or (kind, key) in seen:
                raise TraceError("%s%s written by a rotation unit operation" % (kind, key))
            seen.add((kind, key))
            ready = self.scalar_ready[key[0]] if kind == "S" else self.exp_ready[key[0]]
            self.record(ready - 1, kind, key, value, captured=True)
        return result

    def _scalar1(self, issue, name, fields):
        return self.ready_writes(super()._scalar1, issue, name, fields)

    def _scalar(self, issue, name, fields):
        return self.ready_writes(super()._scalar, issue, name, fields)

    def _xbnd(self, issue, fields):
        return self.ready_writes(super()._xbnd, issue, fields)

    # ------------------------------------------------------------------------
    # Givens rotation of the eigenvector banks: pair writes ride on the
    # first two slots of the next bank group
    # ------------------------------------------------------------------------
    def _emit(self, start, slots):
        cycles = super()._emit(start, slots)
        self.emitted = cycles
        return cycles

    def _vrot(self, issue, fields):
        self.emitted = None
        issue, writes = self.captured(super()._vrot, issue, fields)
        if self.emitted is None:
            raise TraceError("vrot emitted no slots")
        order = collections.Counter()
        for kind, key, value in writes:
            bank = key[0]
            if kind != "BANK" or bank < engine.VECTOR_BANK:
                raise TraceError("vrot wrote %s%s" % (kind, key))
            group = (bank - engine.VECTOR_BANK) // self.lanes
            slot = 3 * group + 3 + order[bank]
            order[bank] += 1
            self.record(self.emitted[slot] + engine.LANE_WRITE, kind, key, value, captured=True)
        return issue

    # ------------------------------------------------------------------------
    # Covariance of the next detection: values at lcov, cycles at wcov
    # ------------------------------------------------------------------------
    # The placement at wcov writes the two mirrored words of each entry in
    # the order of its entries, so the n-th placed bank write holds the n-th
    # word. The model makes every column exponent ready after the last
    # diagonal read, and the trace puts each at its own read plus five
    # cycles, as the column bound unit writes it for xbnd.
    def _start_covariance(self, detection, issue):
        _, writes = self.captured(super()._start_covariance, detection, issue)
        self.covariance_words = {}
        self.covariance_exponents = {}
        for kind, key, value in writes:
            if kind == "BANK":
                self.covariance_words[key] = value
            elif kind == "XE":
                self.covariance_exponents[key[0]] = value
            else:
                raise TraceError("covariance wrote %s%s" % (kind, key))

    def _finish_covariance(self):
        state = self.covariance
        if state["end"] is not None:
            return super()._finish_covariance()
        ports = self.ports
        bank_writes = []
        bound_reads = []
        plain_write = ports.write
        plain_read = ports.read

        def write(cycle, bank, who="current"):
            if who == "next":
                bank_writes.append((cycle, bank))
            plain_write(cycle, bank, who)

        def read(cycle, bank, who="current"):
            if who == "next":
                bound_reads.append(cycle)
            plain_read(cycle, bank, who)

        ports.write = write
        ports.read = read
        try:
            end = super()._finish_covariance()
        finally:
            del ports.write
            del ports.read

        targets = []
        for entries in (state["diagonal"], state["off"]):
            for first in range(0, len(entries), self.lanes):
                for row, column in entries[first:first + self.lanes]:
                    targets += [(row, column), (15 - column, 15 - row)]
        if len(targets) != len(bank_writes):
            raise TraceError("covariance: %d words, %d placed writes" % (len(targets), len(bank_writes)))
        for (row, column), (cycle, bank) in zip(targets, bank_writes):
            location = engine.matrix_location(row, column)
            if location[0] != bank:
                raise TraceError("covariance: a(%d,%d) placed in bank %d" % (row, column, bank))
            self.record(cycle, "BANK", location, self.covariance_words[location], captured=True)
        if len(bound_reads) != 16 or len(self.covariance_exponents) != 16:
            raise TraceError("covariance: %d diagonal reads, %d column exponents"
                             % (len(bound_reads), len(self.covariance_exponents)))
        for column, cycle in enumerate(bound_reads):
            register = engine_r2.XE_COLUMN + column
            self.record(cycle + engine_r2.BOUND_LATENCY - 1, "XE", (register,),
                        self.covariance_exponents[register], captured=True)
        return end

    # ------------------------------------------------------------------------
    # Trace
    # ------------------------------------------------------------------------
    def leftovers(self):
        """Announcements without a value and values without a cycle."""
        missing = ["%s %s: %d announced writes without a value" % (store[0], store[1:], len(queue))
                   for store, queue in self.announced.items() if queue]
        missing += ["%s %s: %d values without a cycle" % (store[0], store[1:], len(queue))
                    for store, queue in self.unplaced.items() if queue]
        return missing

    def order_faults(self):
        """Stores whose values by landing cycle differ from the model's program order,
        or that take two values in one cycle."""
        placed = collections.defaultdict(list)
        for cycle, _, key, _, kind, value in sorted(self.store_events):
            placed[(kind,) + key].append((cycle, value[0] if kind == "VA" else value))
        faults = []
        for store, written in self.written.items():
            cycles = [cycle for cycle, _ in placed.get(store, [])]
            if [value for _, value in placed.get(store, [])] != written:
                faults.append("%s %s: values by landing cycle differ from program order" % (store[0], store[1:]))
            elif len(set(cycles)) != len(cycles):
                faults.append("%s %s: two writes land in one cycle" % (store[0], store[1:]))
        return faults

    def lines(self):
        events = list(self.store_events)
        for cycle, value in self.results:
            events.append((cycle, KINDS.index("RESULT"), (), len(events), "RESULT", value))
        events.sort()
        return [format_event(cycle, kind, key, value) for cycle, _, key, _, kind, value in events]


def format_event(cycle, kind, key, value):
    if kind in ("BANK", "VR"):
        return "%d %s %d %d %012x" % (cycle, kind, key[0], key[1], arith.to_unsigned(value, 46))
    if kind == "S":
        return "%d S %d %012x" % (cycle, key[0], arith.to_unsigned(value, 46))
    if kind == "XE":
        return "%d XE %d %d" % (cycle, key[0], value)
    if kind == "VA":
        (real, imaginary), exponent = value
        return "%d VA %d %012x %012x %d" % (cycle, key[0], arith.to_unsigned(real, 48),
                                            arith.to_unsigned(imaginary, 48), exponent)
    return "%d RESULT %016x" % (cycle, value)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def signed16(value):
    return value - (1 << 16) if value & 0x8000 else value


def detections_of(path, count=None):
    """Detections of a case file and the result words it expects."""
    detections = []
    expected = []
    for header, beats, results in gen_cases_r2.read_file(path)[:count]:
        samples = []
        for beat in beats:
            for slot in range(4):
                lane = (beat >> (32 * slot)) & 0xFFFFFFFF
                samples.append((signed16(lane & 0xFFFF), signed16(lane >> 16)))
        detections.append(engine.Detection(samples, int(header[0], 16), int(header[1], 16), int(header[2], 16),
                                            int(header[5])))
        expected += results
    return detections, expected


def main():
    parser = argparse.ArgumentParser(description="store write trace of the revision-2 cycle model")
    parser.add_argument("cases", help="case file, as tests/cases/*.txt")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--detections", type=int, default=None, help="first detections only")
    parser.add_argument("--out", required=True, help="trace file")
    arguments = parser.parse_args()

    detections, expected = detections_of(arguments.cases, arguments.detections)
    machine = StoreTraceMachine(program_r2.build_program(arguments.lanes), arguments.lanes,
                                givens_loop=engine.GIVENS_LOOP)
    machine.run(detections)
    lines = machine.lines()
    with open(arguments.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))

    failures = machine.leftovers() + machine.order_faults()
    words = [word for _, word in machine.results]
    if words != expected:
        failures.append("result words differ from the case file (%d words, %d expected)"
                        % (len(words), len(expected)))
    counts = collections.Counter(line.split()[1] for line in lines)
    print("%s, %d detections, %d lanes: %d lines (%s)" % (
        arguments.cases, len(detections), arguments.lanes, len(lines),
        ", ".join("%s %d" % (kind, counts[kind]) for kind in KINDS)))
    for line in failures:
        print("FAIL " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
