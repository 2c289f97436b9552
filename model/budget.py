#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget.py : cycle budget, bank port use and saturation report
# ----------------------------------------------------------------------------
"""Cycle budget, bank ports and saturation events of the ESPRIT program on the engine model."""

import argparse
import collections
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine          # noqa: E402
import esprit_program  # noqa: E402
import gen_cases       # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LANE_COUNTS   = (2, 4, 6)
GIVENS_LOOPS  = (12, 14, 15)
TABLE_WORDS   = engine.TABLE_WORDS


def budget(lanes):
    """Cycles per detection allowed by the specification."""
    return 5200 + 11200 / lanes


def program(lanes):
    """Table words of the program, with the table enlarged when it does not fit."""
    try:
        return esprit_program.build_program(lanes).words(), True
    except ValueError as error:
        if "table full" not in str(error):
            raise
    engine.TABLE_WORDS = 4 * TABLE_WORDS
    try:
        return esprit_program.build_program(lanes).words(), False
    finally:
        engine.TABLE_WORDS = TABLE_WORDS


def detections(count, seed):
    rng = np.random.default_rng([seed, 3])
    cases = gen_cases.workload(rng, count)
    return [engine.Detection(case.channels, index) for index, case in enumerate(cases)]


# ----------------------------------------------------------------------------
# Saturation events by phase
# ----------------------------------------------------------------------------
class CountingMachine(engine.Machine):
    """Machine that counts saturation events by program phase and step."""

    def __init__(self, words, lanes, phases, **options):
        super().__init__(words, lanes, **options)
        self.phases = phases
        self.counts = collections.Counter()
        self.address = 0

    def _saturate(self, flag):
        if flag:
            phase = "other"
            for name, start, end in self.phases:
                if start <= self.address < end:
                    phase = name
            if phase == "householder":
                phase = "householder step %d" % self.index[esprit_program.X_STEP]
            self.counts[phase] += 1
        super()._saturate(flag)


def phase_ranges(lanes):
    built = esprit_program.build_program(lanes)
    marks = sorted((label.address, name) for name, label in built.labels.items()
                   if name.startswith("phase_"))
    ranges = []
    for index, (address, name) in enumerate(marks):
        end = marks[index + 1][0] if index + 1 < len(marks) else built.size
        ranges.append((name[len("phase_"):], address, end))
    return built.words(), ranges


def saturation_sweep(lanes, seed):
    words, ranges = phase_ranges(lanes)
    rng = np.random.default_rng([seed, 2])
    cases = gen_cases.two_source_sweep(rng)
    machine = CountingMachine(words, lanes, ranges)
    original = engine.decode

    def decode(table, address):
        machine.address = address
        return original(table, address)

    engine.decode = decode
    try:
        machine.run([engine.Detection(case.channels, index) for index, case in enumerate(cases)])
    finally:
        engine.decode = original
    return len(cases), machine.counts


# ----------------------------------------------------------------------------
# Cycles by phase
# ----------------------------------------------------------------------------
def phase_cycles(lanes, runs, loop):
    """Mean issue cycles spent in each program phase per detection."""
    words, ranges = phase_ranges(lanes)
    starts = {start: name for name, start, _ in ranges}
    machine = engine.Machine(words, lanes, givens_loop=loop)
    marks = []
    original = engine.decode

    def decode(table, address):
        if address in starts:
            marks.append((starts[address], machine.fetch))
        if address == 0:
            marks.append(("load", machine.fetch))
        return original(table, address)

    engine.decode = decode
    try:
        machine.run(runs)
    finally:
        engine.decode = original
    totals = collections.Counter()
    for (name, cycle), (_, following) in zip(marks, marks[1:]):
        totals[name] += following - cycle
    return {name: total / len(runs) for name, total in totals.items()}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--detections", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    runs = detections(arguments.detections, arguments.seed)
    print("Cycles per detection (mean of %d workload detections, steady state)" % len(runs))
    print("%-6s %-7s %-9s %-9s %-9s %-8s %s" % ("lanes", "givens", "mean", "max", "budget", "margin", "table"))
    for lanes in LANE_COUNTS:
        words, fits = program(lanes)
        table = "%d words" % len(words) if fits else "%d words, over the table" % len(words)
        for loop in GIVENS_LOOPS:
            machine = engine.Machine(words, lanes, givens_loop=loop)
            machine.run(runs)
            cycles = machine.detection_cycles()
            steady = cycles[1:] if len(cycles) > 1 else cycles
            mean = sum(steady) / len(steady)
            print("%-6d %-7d %-9.0f %-9d %-9.0f %-8.0f %s" % (lanes, loop, mean, max(steady),
                                                             budget(lanes), budget(lanes) - mean, table))
        if lanes == 4:
            ports = machine.ports
            busy = max(cycle for cycle, _ in list(ports.reads) + list(ports.writes)) + 1
            reads, writes = ports.per_bank()
            peak_reads = collections.Counter()
            peak_writes = collections.Counter()
            for (cycle, bank), count in ports.reads.items():
                peak_reads[bank] = max(peak_reads[bank], count)
            for (cycle, bank), count in ports.writes.items():
                peak_writes[bank] = max(peak_writes[bank], count)
            print()
            print("Bank ports at 4 lanes, loop %d, over %d cycles (at most one read and one write "
                  "per cycle is asserted by the model)" % (loop, busy))
            print("%-5s %-8s %-8s %-9s %-9s %-10s %s" % ("bank", "reads", "writes", "read %", "write %",
                                                        "peak read", "peak write"))
            for bank in range(engine.BANKS):
                name = ("MB%d" % bank) if bank < 8 else ("EB%d" % (bank - 8))
                print("%-5s %-8d %-8d %-9.1f %-9.1f %-10d %d" % (
                    name, reads[bank], writes[bank], 100.0 * reads[bank] / busy,
                    100.0 * writes[bank] / busy, peak_reads[bank], peak_writes[bank]))
            print()

    print("Mean cycles per detection by phase, Givens loop 12")
    names = ["load", "covariance", "householder", "qr", "back_transform", "least_squares", "pairing",
             "results"]
    print("%-6s " % "lanes" + " ".join("%-14s" % name for name in names))
    for lanes in LANE_COUNTS:
        phases = phase_cycles(lanes, runs, GIVENS_LOOPS[0])
        print("%-6d " % lanes + " ".join("%-14.0f" % phases.get(name, 0.0) for name in names))
    print()

    count, events = saturation_sweep(4, arguments.seed)
    print("Saturation events over the two-source sweep (%d detections, 10 dB per channel)" % count)
    if not events:
        print("none in any phase")
    for phase, total in sorted(events.items()):
        print("%-24s %d" % (phase, total))


if __name__ == "__main__":
    main()
