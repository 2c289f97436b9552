# ----------------------------------------------------------------------------
# test_cycle_budget.py : cycles a detection of the cycle model, held to limits
# ----------------------------------------------------------------------------
"""Runs the budget report's workload through the revision-2 cycle model.

The report of Riftia-DOA Engine Revision 2, section 7.3, takes the mean cycles
a detection over twelve workload detections (seed 1) after the first. This
test runs the same detections on the tables that the ROMs hold and fails when
the mean at a lane count lies above its limit in LIMITS (section 7.3 gives the
limits and their reason). The engine store trace at four and six lanes
(tests/unit/r2/run_engine_cycles.sh) holds the RTL to the same model, store by
store and cycle by cycle. Limits can be given as arguments LANES:CYCLES, to
see the test fail, for example 4:7900.
"""

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model", "r2"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import budget_r2  # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LIMITS     = {2: 9089, 4: 8005, 6: 7983}
DETECTIONS = 12
SEED       = 1


def parse_limits(arguments):
    limits = dict(LIMITS)
    for argument in arguments:
        lanes, _, cycles = argument.partition(":")
        if not lanes.isdigit() or not cycles.isdigit() or int(lanes) not in budget_r2.LANE_COUNTS:
            raise SystemExit("test_cycle_budget: cannot read the limit %r (LANES:CYCLES, LANES one of %s)"
                             % (argument, budget_r2.LANE_COUNTS))
        limits[int(lanes)] = int(cycles)
    return limits


def main():
    limits = parse_limits(sys.argv[1:])
    runs = budget_r2.workload(DETECTIONS, SEED)
    failures = []
    for lanes in sorted(limits):
        _, _, report = budget_r2.cycle_report(runs, lanes)
        mean = report["mean"]
        verdict = "pass" if mean <= limits[lanes] else "FAIL"
        print("lanes %d: mean %.1f cycles a detection (worst %d), limit %d: %s"
              % (lanes, mean, report["max"], limits[lanes], verdict))
        if mean > limits[lanes]:
            failures.append(lanes)
    if failures:
        print("TEST FAIL cycle_budget: lanes %s above their limits" % ", ".join(str(lanes) for lanes in failures))
        return 1
    print("TEST PASS cycle_budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
