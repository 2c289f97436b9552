#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# covariance_vectors.py : covariance runs of the cycle model for the bench
# ----------------------------------------------------------------------------
"""Runs case-file detections back to back in the revision-2 cycle model and
writes, for each covariance of a next detection, its snapshot, the lane groups
of the current detection beside it, and the words, exponents, DMAX, DFIN,
saturation flag and cycles that the model gives it."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith         # noqa: E402
import engine        # noqa: E402
import engine_r2     # noqa: E402
import gen_cases_r2  # noqa: E402
import program_r2    # noqa: E402

# runs: case file and the number of its first detections run back to back
RUNS = [
    ("workload.txt",   4),
    ("saturation.txt", 4),
    ("zero_four.txt",  5),
    ("overlap.txt",    4),
]


# ----------------------------------------------------------------------------
# Recording machine
# ----------------------------------------------------------------------------
class CovarianceMachine(engine_r2.MachineR2):
    """Keeps each lane group's cycle, the cycles that groups hold, and each covariance's results."""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.issued = {}
        self.held = set()
        self.covariances = []
        self.next_writes = []
        self.next_reads = []
        write = self.ports.write
        read = self.ports.read

        def recorded_write(cycle, bank, who="current"):
            if who == "next":
                self.next_writes.append((cycle, bank))
            return write(cycle, bank, who)

        def recorded_read(cycle, bank, who="current"):
            if who == "next":
                self.next_reads.append((cycle, bank))
            return read(cycle, bank, who)

        self.ports.write = recorded_write
        self.ports.read = recorded_read

    def group(self, reads=(), writes=(), vr_reads=(), vr_writes=(), scalars=(), scalar_writes=(),
              exps=(), va_reads=(), va_writes=(), kind="lane"):
        t = super().group(reads, writes, vr_reads, vr_writes, scalars, scalar_writes, exps,
                          va_reads, va_writes, kind)
        holds = bool(writes or scalar_writes
                     or any(delay >= engine_r2.NORMALISED for _, _, delay in vr_writes))
        self.issued.setdefault(t, False)
        if holds:
            self.held.add(t + 1)
        for _, delay in scalar_writes:
            self.held.add(t + delay - engine_r2.NORMALISED)
        return t

    def _emit(self, start, slots):
        cycles = super()._emit(start, slots)
        for cycle in cycles:
            self.issued.setdefault(cycle, False)
        return cycles

    def _start_covariance(self, detection, issue):
        super()._start_covariance(detection, issue)
        state = self.covariance
        words = {}
        for row in range(16):
            for column in range(row, 16):
                bank, address = engine.matrix_location(row, column)
                words[(bank, address)] = self.banks[bank][address]
        self.covariances.append({
            "start": state["start"],
            "samples": list(detection.samples),
            "words": words,
            "exponents": [self.exponents[engine.COLUMN_EXPONENT + column] for column in range(16)],
            "dmax": self.dmax, "dfin": self.dfin,
            "saturation": state["context"]["saturation"],
        })

    def _finish_covariance(self):
        if self.covariance["end"] is not None:
            return self.covariance["end"]
        self.next_writes = []
        self.next_reads = []
        busy = set(self.current_cycles)
        end = super()._finish_covariance()
        record = self.covariances[-1]
        start = record["start"]
        window = range(start - 1, end + 1)
        groups = sorted((cycle, int(cycle in self.issued) + 2 * int(cycle in self.held))
                        for cycle in window if cycle in self.issued or cycle in self.held)
        covered = {cycle for cycle, _ in groups}
        for cycle in range(start, end + 1):
            if (cycle in busy) != (cycle in covered):
                raise RuntimeError("cycle %d: busy set and recorded groups differ" % cycle)
        reads = sorted((cycle, bank) for (cycle, bank) in self.ports.reads
                       if start <= cycle <= end and bank < engine_r2.MATRIX_BANKS
                       and (cycle, bank) not in self.next_reads)
        record.update(end=end, dmax_final=self.dmax_final, groups=groups, current_reads=reads,
                      writes=sorted(self.next_writes), bound_reads=sorted(self.next_reads),
                      slots=self.covariance_cycles[-1])
        return end


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def detections_of(path, count):
    """The first detections of a case file, with their configuration."""
    detections = []
    for header, beats, _ in gen_cases_r2.read_file(path)[:count]:
        channels = []
        for beat in beats:
            for slot in range(4):
                value = (beat >> (32 * slot)) & 0xFFFFFFFF
                channels.append((arith.wrap(value & 0xFFFF, 16), arith.wrap(value >> 16, 16)))
        sweep_limit = int(header[5]) if len(header) > 5 else engine.SWEEP_LIMIT
        detections.append(engine.Detection(channels, int(header[0], 16), int(header[1], 16),
                                           int(header[2], 16), sweep_limit))
    return detections


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def write_run(handle, name, machine):
    handle.write("N %s %d\n" % (name, len(machine.covariances)))
    for record in machine.covariances:
        handle.write("C %d %d %d %d %d %d %d %d\n" % (
            record["start"], record["end"], record["dmax_final"], record["slots"], len(record["groups"]),
            len(record["current_reads"]), len(record["writes"]), len(record["bound_reads"])))
        handle.write("S %s\n" % " ".join("%08x" % (((imaginary & 0xFFFF) << 16) | (real & 0xFFFF))
                                         for real, imaginary in record["samples"]))
        handle.write("G %s\n" % " ".join("%d %d" % (cycle, int(holds)) for cycle, holds in record["groups"]))
        handle.write("R %s\n" % " ".join("%d %d" % item for item in record["current_reads"]))
        handle.write("W %s\n" % " ".join("%d %d" % item for item in record["writes"]))
        handle.write("B %s\n" % " ".join("%d %d" % item for item in record["bound_reads"]))
        words = record["words"]
        handle.write("A %d %s\n" % (len(words), " ".join("%d %d %012x" % (bank, address, words[(bank, address)])
                                                          for bank, address in sorted(words))))
        handle.write("X %s\n" % " ".join("%02x" % (exponent & 0xFF) for exponent in record["exponents"]))
        handle.write("D %012x %012x %d\n" % (record["dmax"], record["dfin"], int(record["saturation"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.out, "w") as handle:
        handle.write("%d %d\n" % (arguments.lanes, len(RUNS)))
        for name, count in RUNS:
            detections = detections_of(os.path.join(ROOT, "tests", "cases", name), count)
            machine = CovarianceMachine(program_r2.build_program(arguments.lanes), arguments.lanes)
            machine.run(detections)
            write_run(handle, name, machine)
            for index, record in enumerate(machine.covariances):
                print("%-15s %d: start %6d end %6d slots %4d groups %4d beside it%s" % (
                    name, index, record["start"], record["end"], record["slots"], len(record["groups"]),
                    ", saturated" if record["saturation"] else ""))


if __name__ == "__main__":
    main()
