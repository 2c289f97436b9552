#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# accuracy_r2.py : code errors of revisions 1 and 2 against float
# ----------------------------------------------------------------------------
"""Code errors of engine revisions 1 and 2 against the floating-point reference.

Sources are matched to the reference as esprit_float.match_sources matches
them (the permutation with the smallest worst code error, the first one found
on a tie). A reference source is a signal source when its detection has an
eigenvalue clearly above the noise floor for it (see SIGNAL_RATIO); the other
sources that the threshold counts are noise eigenvectors. The spread of a
reference source is the largest change of its codes when the float reference
runs on its covariance with every entry perturbed by up to 2^-17 of the largest
diagonal entry (Hermitian), about one rounding of an 18-bit mantissa at the
matrix's exponent. The script exits with 1 when a case cannot run or
a result is missing.
"""

import argparse
import importlib
import itertools
import json
import os
import sys
import time

# one thread, since the machine also runs CI
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..")

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
NOISE_LEVELS  = (300.0, 100.0, 30.0, 10.0, 3.0)
LANES         = 2
GIVENS_LOOP   = 14
SIGNAL_RATIO  = 10.0    # eigenvalue over noise floor for a signal eigenvector
NOISE_FLOOR   = 12      # the smallest eigenvalues whose median is the noise floor
NAMED_CASES   = ("workload_7", "pair_threshold_zero")
SPREAD_TRIALS = 4       # float runs on a covariance perturbed at the 18-bit mantissa step
SPREAD_STEP   = 2.0 ** -17
NO_MATCH      = 32768   # spread of a source whose count changes under the perturbation


class StudyError(Exception):
    pass


def load_models(revision2):
    """Revision 1 from model/, revision 2 from the given directory."""
    sys.path.insert(0, MODEL)
    sys.path.insert(0, revision2)
    modules = {}
    for name in ("engine", "esprit_float", "esprit_program", "gen_cases", "engine_r2", "program_r2"):
        modules[name] = importlib.import_module(name)
    for name in ("engine_r2", "program_r2"):
        where = os.path.dirname(os.path.abspath(modules[name].__file__))
        if where != os.path.abspath(revision2):
            raise StudyError("%s loaded from %s, not %s" % (name, where, revision2))
    return modules


# ----------------------------------------------------------------------------
# Case sets
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, channels, sources, threshold, limit, sweep_limit):
        self.name = name
        self.channels = channels
        self.sources = sources
        self.threshold = threshold
        self.limit = limit
        self.sweep_limit = sweep_limit


def level_cases(m, per_level, seed):
    """The accuracy check's generator (esprit_program.accuracy), per_level detections a level."""
    rng = np.random.default_rng(seed)
    sets = []
    for noise in NOISE_LEVELS:
        cases = []
        for index in range(per_level):
            sources = m["gen_cases"].separated_sources(rng, int(rng.integers(1, 5)))
            channels = m["gen_cases"].synthesize(sources, noise, rng)
            cases.append(Case("noise_%.0f_%d" % (noise, index), channels, sources,
                              m["esprit_float"].THRESHOLD_DEFAULT, m["esprit_float"].SOURCE_LIMIT_RESET,
                              m["esprit_float"].SWEEP_LIMIT))
        sets.append(("noise %.0f" % noise, cases))
    return sets


def threshold_zero_cases(m, count, seed):
    """One to three sources at noise 30 with threshold 0, as corner case pair_threshold_zero, so that
    the source limit fills with noise eigenvectors."""
    rng = np.random.default_rng([seed, 0])
    cases = []
    for index in range(count):
        sources = m["gen_cases"].separated_sources(rng, int(rng.integers(1, 4)))
        channels = m["gen_cases"].synthesize(sources, 30.0, rng)
        cases.append(Case("threshold_zero_%d" % index, channels, sources, 0x0000,
                          m["esprit_float"].SOURCE_LIMIT_RESET, m["esprit_float"].SWEEP_LIMIT))
    return cases


def from_generator(cases):
    return [Case(case.name, case.channels, case.sources, case.threshold, case.limit, case.sweep_limit)
            for case in cases]


def workload_cases(m, count):
    """The workload of the cycle budget report (budget_r2.workload, seed 1)."""
    rng = np.random.default_rng([1, 3])
    return from_generator(m["gen_cases"].workload(rng, count))


def corner_cases(m):
    """The corner set as budget_r2.case_set builds it (index 8, seed 1)."""
    rng = np.random.default_rng([1, 8])
    return from_generator(m["gen_cases"].corner(rng))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_model(m, runner, cases, label, drop_last=False):
    detections = [m["engine"].Detection(case.channels, tag, case.threshold, case.limit, case.sweep_limit)
                  for tag, case in enumerate(cases)]
    grouped = runner(detections, LANES, GIVENS_LOOP)[1]
    if drop_last:
        grouped = grouped[:-1]
    if len(grouped) != len(cases):
        raise StudyError("%s: %d result groups for %d detections" % (label, len(grouped), len(cases)))
    results = []
    for tag, (case, words) in enumerate(zip(cases, grouped)):
        fields = [m["esprit_program"].decode_word(word) for word in words]
        tags = {(word >> 32) & 0xFFFF for word in words}
        count = fields[0][3]
        if tags != {tag} or len(words) != max(count, 1):
            raise StudyError("%s %s: %d words, tags %s, count %d" % (label, case.name, len(words),
                                                                      sorted(tags), count))
        results.append([(field[0], field[1]) for field in fields[:count]])
    return results


def steering(m, azimuth, elevation):
    """Subarray steering vector of one (azimuth, elevation) code pair, unit norm."""
    size = m["esprit_float"].SUBARRAY_SIZE
    column_step = m["esprit_float"].code_to_phase(azimuth)
    row_step = m["esprit_float"].code_to_phase(elevation)
    vector = np.array([np.exp(1j * (column_step * (k % size) + row_step * (k // size)))
                       for k in range(size * size)])
    return vector / np.linalg.norm(vector)


def float_codes(m, case, snapshot):
    result = m["esprit_float"].run_detection(snapshot, case.threshold, case.limit, case.sweep_limit)
    codes = list(zip(result.azimuth_codes, result.elevation_codes))
    if len(codes) != result.count:
        raise StudyError("%s: reference count %d with %d codes" % (case.name, result.count, len(codes)))
    return codes


def matrix_codes(m, case, matrix):
    """esprit_float.run_detection from a given covariance."""
    reference_model = m["esprit_float"]
    diagonal, subdiagonal, reflectors = reference_model.householder(matrix)
    scale, offdiagonal = reference_model.phase_scaling(subdiagonal)
    qr = reference_model.tridiagonal_qr(diagonal, offdiagonal, sweep_limit=case.sweep_limit)
    count = reference_model.source_count(qr.eigenvalues, case.threshold, case.limit)
    if count == 0:
        return []
    order = reference_model.signal_order(qr.eigenvalues, count)
    signal = np.stack([reference_model.back_transform(qr.vectors[index], scale, reflectors) for index in order],
                      axis=1)
    paired = reference_model.pairing(reference_model.rotation_matrix(signal, "azimuth"),
                                     reference_model.rotation_matrix(signal, "elevation"))
    return [(reference_model.angle_code(azimuth), reference_model.angle_code(elevation))
            for azimuth, elevation in zip(paired.azimuth, paired.elevation)]


def spread(m, case, snapshot, codes):
    """Largest code change of each reference source over the perturbed float runs."""
    rng = np.random.default_rng(list(case.name.encode()))
    matrix = m["esprit_float"].covariance(snapshot)
    if matrix_codes(m, case, matrix) != codes:
        raise StudyError("%s: float run from the covariance differs from run_detection" % case.name)
    step = SPREAD_STEP * float(np.max(np.real(np.diag(matrix))))
    largest = [0] * len(codes)
    for _ in range(SPREAD_TRIALS):
        shape = matrix.shape
        change = step * (rng.uniform(-1.0, 1.0, shape) + 1j * rng.uniform(-1.0, 1.0, shape))
        change = np.triu(change, 1) + np.diag(step * rng.uniform(-1.0, 1.0, shape[0]))
        moved = matrix_codes(m, case, matrix + change + np.triu(change, 1).conj().T)
        if len(moved) != len(codes):
            return [NO_MATCH] * len(codes)
        largest = [max(first, second) for first, second in zip(largest, source_errors(m, moved, codes))]
    return largest


def reference(m, case):
    """Float codes, for each reference source whether it is a signal source, and its spread."""
    snapshot = m["gen_cases"].to_complex(case.channels)
    codes = float_codes(m, case, snapshot)
    sources_spread = spread(m, case, snapshot, codes)
    signal = classify(m, snapshot, codes)
    return codes, signal, sources_spread


def classify(m, snapshot, codes):
    values, vectors = np.linalg.eigh(m["esprit_float"].covariance(snapshot))
    floor = float(np.median(values[:NOISE_FLOOR]))
    strong = int(np.sum(values >= SIGNAL_RATIO * floor)) if floor > 0.0 else int(np.sum(values > 0.0))
    signal_count = min(strong, len(codes))
    if signal_count == len(codes):
        return [True] * len(codes)

    # the sources whose steering vectors lie most in the signal subspace
    subspace = vectors[:, len(values) - signal_count:]
    share = [float(np.linalg.norm(subspace.conj().T @ steering(m, *code)) ** 2) for code in codes]
    ranked = sorted(range(len(codes)), key=lambda index: -share[index])
    chosen = set(ranked[:signal_count])
    return [index in chosen for index in range(len(codes))]


def source_errors(m, found, expected):
    """Code error of each expected source under esprit_float.match_sources's pairing."""
    distance = m["esprit_float"].code_distance
    best = None
    size = min(len(found), len(expected))
    for chosen in itertools.permutations(range(len(found)), size):
        errors = [max(distance(found[position][0], expected[index][0]),
                      distance(found[position][1], expected[index][1]))
                  for index, position in enumerate(chosen)]
        worst = max(errors, default=0)
        if best is None or worst < best[0]:
            best = (worst, errors)
    errors = best[1] if best else []
    if max(errors, default=0) != m["esprit_float"].match_sources(found, expected):
        raise StudyError("source matching differs from esprit_float.match_sources")
    return errors


def evaluate(m, cases, revision1, revision2):
    """Per source rows (case, source, signal, error rev 1 or None, error rev 2 or None, spread)."""
    rows = []
    counts = {"rev 1": 0, "rev 2": 0}
    for case, found1, found2 in zip(cases, revision1, revision2):
        codes, signal, sources_spread = reference(m, case)
        errors = {}
        for label, found in (("rev 1", found1), ("rev 2", found2)):
            if len(found) != len(codes):
                counts[label] += 1
                errors[label] = [None] * len(codes)
            else:
                errors[label] = source_errors(m, found, codes)
        for index in range(len(codes)):
            rows.append((case.name, index, signal[index], errors["rev 1"][index], errors["rev 2"][index],
                         sources_spread[index]))
    return rows, counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def statistics(values):
    if not values:
        return "%-5s %-8s %-8s %-8s %-6s %-6s" % (0, "-", "-", "-", "-", "-")
    return "%-5d %-8.1f %-8.1f %-8.1f %-6d %-6d" % (len(values), np.median(values), np.percentile(values, 90),
                                                    np.percentile(values, 99), max(values), sum(values))


def error_table(sets):
    print("Code error against the float reference, by source class (signal: detection eigenvalue at least "
          "%.0f times the noise floor)" % SIGNAL_RATIO)
    print("%-10s %-7s %-6s %-5s %-8s %-8s %-8s %-6s %-6s" % ("set", "class", "model", "n", "median", "p90",
                                                             "p99", "max", "sum"))
    for name, rows, _ in sets:
        for label, wanted in (("signal", True), ("noise", False)):
            for column, model in ((3, "rev 1"), (4, "rev 2")):
                values = [row[column] for row in rows if row[2] == wanted and row[column] is not None]
                print("%-10s %-7s %-6s %s" % (name, label, model, statistics(values)))


def paired_table(sets):
    print("Paired comparison on the same detection and source (both revisions with the reference's count)")
    print("%-10s %-7s %-6s %-6s %-6s %-6s %-9s %-9s" % ("set", "class", "pairs", "worse", "equal", "better",
                                                        "worst +", "worst -"))
    for name, rows, _ in sets:
        for label, wanted in (("signal", True), ("noise", False)):
            pairs = [(row[3], row[4]) for row in rows
                     if row[2] == wanted and row[3] is not None and row[4] is not None]
            worse = sum(1 for first, second in pairs if second > first)
            better = sum(1 for first, second in pairs if second < first)
            steps = [second - first for first, second in pairs]
            print("%-10s %-7s %-6d %-6d %-6d %-6d %-9s %-9s" % (
                name, label, len(pairs), worse, len(pairs) - worse - better, better,
                max(steps) if steps else "-", min(steps) if steps else "-"))


def spread_table(sets):
    print("Spread of the float reference (code change when its covariance is perturbed by 2^-17 of the "
          "largest diagonal), and sources whose error is within it")
    print("%-10s %-7s %-5s %-8s %-8s %-8s %-12s %-12s" % ("set", "class", "n", "median", "p90", "max",
                                                          "rev 1 within", "rev 2 within"))
    for name, rows, _ in sets:
        for label, wanted in (("signal", True), ("noise", False)):
            chosen = [row for row in rows if row[2] == wanted and row[3] is not None and row[4] is not None]
            values = [row[5] for row in chosen]
            if not values:
                print("%-10s %-7s %-5d %-8s %-8s %-8s %-12s %-12s" % (name, label, 0, "-", "-", "-", "-", "-"))
                continue
            print("%-10s %-7s %-5d %-8.1f %-8.1f %-8d %-12d %-12d" % (
                name, label, len(values), np.median(values), np.percentile(values, 90), max(values),
                sum(1 for row in chosen if row[3] <= row[5]), sum(1 for row in chosen if row[4] <= row[5])))


def count_table(sets):
    print("Detections left out for a source count other than the reference's, and noise sources counted")
    print("%-10s %-11s %-11s %-11s %-14s" % ("set", "detections", "rev 1 left", "rev 2 left", "noise sources"))
    for name, rows, counts in sets:
        detections = len({row[0] for row in rows})
        print("%-10s %-11d %-11d %-11d %-14d" % (name, detections, counts["rev 1"], counts["rev 2"],
                                                sum(1 for row in rows if not row[2])))


def named_detail(m, cases, revision1, revision2):
    """Codes of the named cases, source by source."""
    print("Named cases: reference, revision 1 and revision 2 codes (azimuth, elevation) after matching")
    print("%-20s %-4s %-7s %-16s %-16s %-16s %-6s %-6s %-6s" % ("case", "src", "class", "float", "rev 1",
                                                                "rev 2", "err 1", "err 2", "spread"))
    for case, found1, found2 in zip(cases, revision1, revision2):
        codes, signal, sources_spread = reference(m, case)
        matched = {}
        for label, found in (("rev 1", found1), ("rev 2", found2)):
            if len(found) != len(codes):
                raise StudyError("%s %s: count %d against reference %d" % (label, case.name, len(found),
                                                                           len(codes)))
            matched[label] = match_order(m, found, codes)
        totals = [0, 0]
        for index, code in enumerate(codes):
            first = found1[matched["rev 1"][index]]
            second = found2[matched["rev 2"][index]]
            errors = [max(m["esprit_float"].code_distance(pair[0], code[0]),
                          m["esprit_float"].code_distance(pair[1], code[1])) for pair in (first, second)]
            summed = [m["esprit_float"].code_distance(pair[0], code[0])
                      + m["esprit_float"].code_distance(pair[1], code[1]) for pair in (first, second)]
            totals = [totals[0] + summed[0], totals[1] + summed[1]]
            print("%-20s %-4d %-7s %-16s %-16s %-16s %-6d %-6d %-6d" % (
                case.name, index, "signal" if signal[index] else "noise", "%d %d" % code, "%d %d" % first,
                "%d %d" % second, errors[0], errors[1], sources_spread[index]))
        print("%-20s both axes of every source summed: rev 1 %d, rev 2 %d LSB" % (case.name, totals[0],
                                                                                  totals[1]))


def match_order(m, found, expected):
    distance = m["esprit_float"].code_distance
    best = None
    for chosen in itertools.permutations(range(len(found)), min(len(found), len(expected))):
        worst = max([max(distance(found[position][0], expected[index][0]),
                         distance(found[position][1], expected[index][1]))
                     for index, position in enumerate(chosen)], default=0)
        if best is None or worst < best[0]:
            best = (worst, chosen)
    return best[1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--detections", type=int, default=200, help="detections per noise level")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--workload", type=int, default=12, help="workload detections (seed 1)")
    parser.add_argument("--named-only", action="store_true", help="run only the named cases")
    parser.add_argument("--levels", type=float, nargs="*", default=list(NOISE_LEVELS),
                        help="noise levels to run, of %s" % (NOISE_LEVELS,))
    parser.add_argument("--dump", help="write the per-source rows of every set to this JSON file")
    parser.add_argument("--threshold-zero", type=int, default=200,
                        help="detections of the threshold-zero set (0 leaves it out)")
    parser.add_argument("--revision2", default=HERE, help="directory of the revision 2 model")
    parser.add_argument("--drop-result", action="store_true",
                        help="drop the last result of revision 2 (a bad input the script must fail on)")
    arguments = parser.parse_args()
    if not set(arguments.levels) <= set(NOISE_LEVELS):
        raise StudyError("noise levels %s not among %s" % (arguments.levels, NOISE_LEVELS))
    if arguments.detections < 1 or arguments.workload < 8:
        raise StudyError("at least one detection a level and eight workload detections are needed")

    m = load_models(os.path.abspath(arguments.revision2))
    print("Revision 2 model: %s, %d lanes, Givens loop %d" % (os.path.abspath(arguments.revision2), LANES,
                                                            GIVENS_LOOP))
    started = time.time()

    def both(cases, label):
        first = run_model(m, m["esprit_program"].run, cases, "rev 1 " + label)
        second = run_model(m, m["program_r2"].run, cases, "rev 2 " + label, arguments.drop_result)
        return first, second

    # named cases
    workload = workload_cases(m, arguments.workload)
    corner = corner_cases(m)
    named = [case for case in workload + corner if case.name in NAMED_CASES]
    if len(named) != len(NAMED_CASES):
        raise StudyError("named cases found: %s" % [case.name for case in named])
    revision1, revision2 = both(named, "named")
    named_detail(m, named, revision1, revision2)
    print()
    if arguments.named_only:
        print("RESULT COMPLETE: named cases ran, every result present (%.0f s)" % (time.time() - started))
        return 0

    # noise levels and workload
    sets = []
    chosen = [(name, cases) for name, cases in level_cases(m, arguments.detections, arguments.seed)
              if float(name.split()[1]) in arguments.levels]
    chosen.append(("workload", workload))
    if arguments.threshold_zero:
        chosen.append(("thresh 0", threshold_zero_cases(m, arguments.threshold_zero, arguments.seed)))
    for name, cases in chosen:
        revision1, revision2 = both(cases, name)
        rows, counts = evaluate(m, cases, revision1, revision2)
        if not any(row[2] for row in rows):
            raise StudyError("%s: no signal source to compare" % name)
        sets.append((name, rows, counts))
        print("%-10s %d detections run (%.0f s)" % (name, len(cases), time.time() - started))
        sys.stdout.flush()
    print()
    error_table(sets)
    print()
    paired_table(sets)
    print()
    spread_table(sets)
    print()
    count_table(sets)
    print()
    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump({name: rows for name, rows, _ in sets}, handle)
        print("Per-source rows written to %s" % arguments.dump)
    print("RESULT COMPLETE: every case ran and every result is present (%.0f s)" % (time.time() - started))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("RESULT FAIL: %s" % error)
        sys.exit(1)
