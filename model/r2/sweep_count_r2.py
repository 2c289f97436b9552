#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep_count_r2.py : QR sweeps that random snapshots need
# ----------------------------------------------------------------------------
"""QR sweeps of engine revision 2 on random snapshots, with the sweep limit at its largest.

Each snapshot runs alone in the revision-2 model at two lanes with SWEEP_LIMIT
63, the largest value of the register. A snapshot that has not converged by
then is counted as needing more than 63. The script exits with 1 when a
snapshot cannot run or gives no result word.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import engine          # noqa: E402
import engine_r2       # noqa: E402
import program_r2      # noqa: E402

LANES       = 2
LIMIT       = 63
FULL_SCALE  = 32768
KINDS       = ("full", "column", "sparse")


class SweepMachine(engine_r2.MachineR2):
    """Keeps the sweep count at which QR ends."""

    def _sweep(self):
        super()._sweep()
        if self.qr["done"]:
            self.sweeps = self.qr["sweeps"]


def snapshot(kind, seed):
    """64 channels of (I, Q): every channel, one array column, or one to three channels."""
    rng = np.random.default_rng([seed, KINDS.index(kind)])

    def sample():
        return int(rng.integers(-FULL_SCALE, FULL_SCALE)), int(rng.integers(-FULL_SCALE, FULL_SCALE))

    channels = [(0, 0)] * 64
    if kind == "full":
        channels = [sample() for _ in range(64)]
    elif kind == "column":
        column = int(rng.integers(0, 8))
        for row in range(8):
            channels[8 * row + column] = sample()
    else:
        for channel in rng.choice(64, size=int(rng.integers(1, 4)), replace=False):
            channels[int(channel)] = sample()
    return channels


def run(job):
    kind, seed = job
    machine = SweepMachine(program_r2.build_program(LANES), LANES, givens_loop=engine.GIVENS_LOOP)
    machine.run([engine.Detection(snapshot(kind, seed), sweep_limit=LIMIT)])
    if not machine.results or not hasattr(machine, "sweeps"):
        raise RuntimeError("%s snapshot %d gave no result" % (kind, seed))
    flagged = (machine.results[0][1] >> 54) & 1
    return kind, seed, machine.sweeps, flagged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snapshots", type=int, default=100, help="snapshots of each kind")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(kind, seed) for kind in KINDS for seed in range(arguments.snapshots)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs)

    print("%-7s %9s %7s %7s %12s" % ("kind", "snapshots", "median", "largest", "above %d" % LIMIT))
    for kind in KINDS:
        rows = [row for row in results if row[0] == kind]
        converged = [row[2] for row in rows if not row[3]]
        above = sum(row[3] for row in rows)
        print("%-7s %9d %7d %7d %12d" % (kind, len(rows), int(np.median([row[2] for row in rows])),
                                         max(converged) if converged else 0, above))
    for kind, seed, sweeps, flagged in sorted(results, key=lambda row: (-row[3], -row[2]))[:6]:
        print("%-7s seed %3d  %s" % (kind, seed, "above %d" % LIMIT if flagged else "%d sweeps" % sweeps))


if __name__ == "__main__":
    main()
