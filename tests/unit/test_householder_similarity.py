# ----------------------------------------------------------------------------
# test_householder_similarity.py : tridiagonal eigenvalues against the covariance
# ----------------------------------------------------------------------------
"""Runs sparse snapshots through the revision-2 model up to the tridiagonal load.

Every snapshot must pass the Householder phase without an alignment shift below
zero, and the eigenvalues of the tridiagonal that the QR phase loads must lie
within TOLERANCE of lambda_max of those of the covariance (double precision).
The tolerance is derived in Riftia-DOA Engine Revision 2, section 6. The cases
are the two directed columns and their half scale, three snapshots of two or
three channels, and random sparse snapshots with a fixed seed: one to three
non-zero channels at full scale or of one LSB, and one or two non-zero array
columns. A tolerance can be given as the first argument, to see the test fail.
"""

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model", "r2"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import arith          # noqa: E402
import engine         # noqa: E402
import engine_r2      # noqa: E402
import esprit_float   # noqa: E402
import program_r2     # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOLERANCE    = 2.0e-4   # of lambda_max
SEED         = 7
RANDOM_CASES = 240
LANES        = 2
FULL_SCALE   = 32767
VALUE_SCALE  = 2.0 ** -34   # covariance of samples at 2^-17

COLUMN_A = [(25019, 30690), (5969, -19836), (24690, 17923), (12520, 20410),
            (-12181, -9397), (-24492, -16824), (26506, -8254), (8461, -30418)]


class TridiagonalReached(Exception):
    pass


class Probe(engine_r2.MachineR2):
    """Stops at the tridiagonal load and keeps the tridiagonal."""

    def _scalar(self, issue, name, fields):
        if name == "strld":
            self.diagonal = [arith.word_float(self.scalars[program_r2.QR_WORDS + i]).real for i in range(16)]
            self.off = [abs(arith.word_float(self.scalars[program_r2.QR_OFF + i])) for i in range(15)]
            raise TridiagonalReached()
        return super()._scalar(issue, name, fields)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def snapshot(values):
    channels = [(0, 0)] * 64
    for channel, value in values.items():
        channels[channel] = value
    return channels


def directed():
    return [
        ("column_a", snapshot({8 * row + 1: value for row, value in enumerate(COLUMN_A)})),
        ("column_a_half", snapshot({8 * row + 1: (i // 2, q // 2) for row, (i, q) in enumerate(COLUMN_A)})),
        ("three_channels_1_54_60", snapshot({1: (25151, -27428), 54: (-19435, -22545), 60: (-11327, -12996)})),
        ("three_channels_19_38_63", snapshot({19: (-2254, -21695), 38: (-29820, 6507), 63: (18286, 9979)})),
    ]


def sample(rng, lsb):
    while True:
        if lsb:
            value = (int(rng.integers(-1, 2)), int(rng.integers(-1, 2)))
        else:
            value = (int(rng.integers(-FULL_SCALE, FULL_SCALE + 1)), int(rng.integers(-FULL_SCALE, FULL_SCALE + 1)))
        if value != (0, 0):
            return value


def random_cases(count, seed):
    rng = np.random.default_rng(seed)
    cases = []
    for index in range(count):
        kind = index % 4
        lsb = (index // 4) % 2 == 1
        if kind < 2:
            chosen = rng.choice(64, size=int(rng.integers(1, 4)), replace=False)
            values = {int(channel): sample(rng, lsb) for channel in chosen}
        else:
            columns = rng.choice(8, size=kind - 1, replace=False)
            values = {8 * row + int(column): sample(rng, lsb) for column in columns for row in range(8)}
        name = "random_%d_%s_%s" % (index, "channels" if kind < 2 else "columns_%d" % (kind - 1),
                                    "lsb" if lsb else "full")
        cases.append((name, snapshot(values)))
    return cases


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(program, channels):
    """Largest eigenvalue error over lambda_max, or the model's error text."""
    covariance = esprit_float.covariance([complex(i, q) for i, q in channels]) * VALUE_SCALE
    expected = np.sort(np.linalg.eigvalsh(covariance))
    machine = Probe(program, LANES, givens_loop=engine.GIVENS_LOOP)
    try:
        machine.run([engine.Detection(channels)])
    except TridiagonalReached:
        pass
    except ValueError as error:
        return None, str(error)
    tridiagonal = np.diag(machine.diagonal) + np.diag(machine.off, 1) + np.diag(machine.off, -1)
    got = np.sort(np.linalg.eigvalsh(tridiagonal))
    return float(np.max(np.abs(got - expected)) / expected[-1]), None


def main():
    tolerance = float(sys.argv[1]) if len(sys.argv) > 1 else TOLERANCE
    program = program_r2.build_program(LANES)
    cases = directed() + random_cases(RANDOM_CASES, SEED)
    misses = []
    worst = 0.0
    for name, channels in cases:
        error, failure = check(program, channels)
        if failure is not None:
            misses.append("%s: %s" % (name, failure))
        elif not error <= tolerance:
            misses.append("%s: eigenvalue error %.3g of lambda_max" % (name, error))
        else:
            worst = max(worst, error)
        if name in [case for case, _ in directed()]:
            print("%-28s %s" % (name, failure if failure else "error %.3g of lambda_max" % error))
    for miss in misses:
        print("miss %s" % miss)
    if misses:
        print("test_householder_similarity: FAIL, %d of %d snapshots, tolerance %.3g" % (len(misses), len(cases), tolerance))
        sys.exit(1)
    print("test_householder_similarity: PASS, %d snapshots, worst error %.3g of lambda_max, tolerance %.3g"
          % (len(cases), worst, tolerance))


if __name__ == "__main__":
    main()
