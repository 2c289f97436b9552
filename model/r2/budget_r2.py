#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_r2.py : cycle budget and checks of engine revision 2
# ----------------------------------------------------------------------------
"""Cycle budget of engine revision 2 by phase, and its checks against revision 1."""

import argparse
import collections
import itertools
import json
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import engine          # noqa: E402
import engine_r2       # noqa: E402
import esprit_float    # noqa: E402
import esprit_program  # noqa: E402
import gen_cases       # noqa: E402
import program_r2      # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LANE_COUNTS  = (2, 4, 6)
GIVENS_LOOP  = 14
AIM_TWO      = 10200
CODE_LSB     = 4        # largest angle-code difference to revision 1 that passes
MEDIAN_LIMIT = 1        # median code error against the float reference
PHASES       = ("covariance", "householder", "qr", "back_transform", "least_squares", "pairing",
                "results")


def budget(lanes):
    return 5200 + 11200 / lanes


def workload(count, seed):
    rng = np.random.default_rng([seed, 3])
    cases = gen_cases.workload(rng, count)
    return [engine.Detection(case.channels, index) for index, case in enumerate(cases)]


def case_set(builder, index, seed):
    rng = np.random.default_rng([seed, index])
    cases = builder(rng)
    return [engine.Detection(case.channels, tag, case.threshold, case.limit, case.sweep_limit)
            for tag, case in enumerate(cases)], [case.name for case in cases]


# ----------------------------------------------------------------------------
# Cycles
# ----------------------------------------------------------------------------
def phase_split(machine, runs):
    """Mean cycles a detection in each phase, from the phase marks of the run."""
    totals = collections.Counter()
    marks = machine.phase_marks
    for (name, cycle), (_, following) in zip(marks, marks[1:]):
        if name == "results_empty":
            name = "results"
        totals[name] += following - cycle
    return {name: totals[name] / runs for name in PHASES}


def cycle_report(runs, lanes):
    machine, grouped = program_r2.run(runs, lanes, GIVENS_LOOP)
    cycles = machine.detection_cycles()
    steady = cycles[1:] if len(cycles) > 1 else cycles
    return machine, grouped, {"mean": sum(steady) / len(steady), "max": max(steady),
                              "phases": phase_split(machine, len(runs)),
                              "covariance": sum(machine.covariance_cycles) / len(machine.covariance_cycles),
                              "groups": machine.lane_groups}


STEP_PASSES = ("product", "first_update", "second_update", "vector_row")


def step_groups(lanes, detection):
    """Groups of the Householder passes of STEP_PASSES at each step k, from one
    detection (the counts do not depend on the data). vector_row counts under
    the step whose columns it moves."""
    counts = collections.defaultdict(collections.Counter)
    originals = dict(engine_r2.PASSES)

    def counted(name, function):
        def run(machine, operands, word):
            before = machine.group_count
            if name == "vector_row":
                step = machine.vector_left[0] if machine.vector_left is not None else None
            else:
                step = operands[0]
            function(machine, operands, word)
            if step is not None:
                counts[step][name] += machine.group_count - before
        return run

    try:
        for name in STEP_PASSES:
            engine_r2.PASSES[name] = counted(name, originals[name])
        program_r2.run([detection], lanes, GIVENS_LOOP)
    finally:
        engine_r2.PASSES.update(originals)
    return counts


# ----------------------------------------------------------------------------
# Comparison with revision 1
# ----------------------------------------------------------------------------
def code_difference(first, second):
    return abs((first - second + 32768) % 65536 - 32768)


def compare(grouped_r2, grouped_r1, names, limit=CODE_LSB):
    """Source count equal and codes within limit LSB, detection by detection."""
    failures = []
    worst = 0
    if len(grouped_r2) != len(grouped_r1):
        return ["%d detections against %d" % (len(grouped_r2), len(grouped_r1))], worst, []
    notes = []
    for name, words_r2, words_r1 in zip(names, grouped_r2, grouped_r1):
        fields_r2 = [esprit_program.decode_word(word) for word in words_r2]
        fields_r1 = [esprit_program.decode_word(word) for word in words_r1]
        count_r2 = fields_r2[0][3]
        count_r1 = fields_r1[0][3]
        if count_r2 != count_r1:
            failures.append("%s: count %d against %d" % (name, count_r2, count_r1))
            continue
        # sources are matched first, since the Schur diagonal may come out in another order
        best = None
        for order in itertools.permutations(range(count_r1)):
            largest = max([0] + [code_difference(fields_r2[index][axis], fields_r1[order[index]][axis])
                                 for index in range(count_r2) for axis in (0, 1)])
            if best is None or largest < best[0]:
                best = (largest, order)
        largest, order = best
        worst = max(worst, largest)
        if order != tuple(range(count_r1)):
            notes.append("%s: sources in another order %s" % (name, list(order)))
        for index in range(count_r2):
            field_r2 = fields_r2[index]
            field_r1 = fields_r1[order[index]]
            for axis in (0, 1):
                difference = code_difference(field_r2[axis], field_r1[axis])
                if difference > limit:
                    failures.append("%s: source %d axis %d code %d against %d (%d LSB)" % (
                        name, index, axis, field_r2[axis], field_r1[axis], difference))
        if fields_r2[0][5:7] != fields_r1[0][5:7]:
            failures.append("%s: flags %s against %s" % (name, fields_r2[0][5:7], fields_r1[0][5:7]))
    return failures, worst, notes


# ----------------------------------------------------------------------------
# Accuracy against the floating-point reference (as esprit_program.accuracy)
# ----------------------------------------------------------------------------
def accuracy(per_level, seed, lanes, runner):
    rng = np.random.default_rng(seed)
    rows = []
    for noise in (300.0, 100.0, 30.0, 10.0, 3.0):
        cases = []
        for _ in range(per_level):
            sources = gen_cases.separated_sources(rng, int(rng.integers(1, 5)))
            cases.append((sources, gen_cases.synthesize(sources, noise, rng)))
        grouped = runner([engine.Detection(channels, index) for index, (_, channels) in enumerate(cases)], lanes)
        errors = []
        count_differences = 0
        for (sources, channels), words in zip(cases, grouped):
            fields = [esprit_program.decode_word(word) for word in words]
            count = fields[0][3]
            exact = [(field[0], field[1]) for field in fields[:count]]
            result = esprit_float.run_detection(gen_cases.to_complex(channels))
            reference = list(zip(result.azimuth_codes, result.elevation_codes))
            if result.count != count:
                count_differences += 1
                continue
            if count:
                errors.append(esprit_float.match_sources(exact, reference))
        rows.append((noise, len(cases), count_differences, float(np.median(errors)),
                     float(np.percentile(errors, 90)), max(errors)))
    return rows


def accuracy_failures(rows):
    return ["noise %.0f: median %.1f codes" % (row[0], row[3]) for row in rows if row[3] > MEDIAN_LIMIT]


# ----------------------------------------------------------------------------
# Checks seen to fail on a bad input
# ----------------------------------------------------------------------------
def bad_inputs(lanes, collected):
    """Each check on an input made to fail it; returns the checks that did not fail."""
    missed = []
    runs = workload(2, 1)

    # two reads of one bank in one cycle
    machine = engine_r2.MachineR2(program_r2.build_program(lanes), lanes)
    try:
        machine.ports.read(5, 3)
        machine.ports.read(5, 3)
        missed.append("bank port assertion")
    except AssertionError:
        pass

    # the current detection reads a matrix bank after lcov: the first least-squares
    # sub-program word replaced by a load of row 0 of the triangle
    program = program_r2.build_program(lanes)
    sub_words = program.sub_words()
    address = program.sub_labels["augmented_zero"]
    sub_words[address] = engine_r2.encode_sub("vector_load", {"a": engine_r2.operand()}, True)
    try:
        program_r2.run(runs, lanes, GIVENS_LOOP, sub_words=sub_words)
        missed.append("ownership assertion")
    except engine_r2.OwnershipError:
        pass

    # table limits on a program one word over each limit
    program = program_r2.build_program(lanes)
    while program.size <= engine_r2.MAIN_WORDS:
        program.nop()
    if not table_failures(program):
        missed.append("main table limit")
    program = program_r2.build_program(lanes)
    program.subprogram("filler", [("dfin", {})] * (engine_r2.SUB_WORDS + 1 - program.sub_size))
    if not table_failures(program):
        missed.append("sub-program table limit")

    # bit identity on the results of this run with one bit of one word changed
    changed = json.loads(json.dumps(collected))
    key = sorted(changed)[0]
    changed[key]["words"][-1][-1] ^= 1 << 20
    if not identity_failures(collected, changed):
        missed.append("bit identity")

    # revision-1 comparison on codes moved by five LSB
    machine, grouped = program_r2.run(runs, lanes, GIVENS_LOOP)
    shifted = [[word ^ 0x5 for word in words] for words in grouped]
    failures, _, _ = compare(shifted, grouped, ["shifted"] * len(grouped))
    if not failures:
        missed.append("revision-1 code comparison")

    # accuracy check on codes moved by 300
    def wrong(detections, lanes):
        _, grouped = program_r2.run(detections, lanes, GIVENS_LOOP)
        return [[(word & ~0xFFFF) | ((word + 300) & 0xFFFF) for word in words] for words in grouped]

    if not accuracy_failures(accuracy(4, 5, lanes, wrong)):
        missed.append("accuracy check")
    return missed


# ----------------------------------------------------------------------------
# Tables and bit identity
# ----------------------------------------------------------------------------
def table_failures(program):
    failures = []
    if program.size > engine_r2.MAIN_WORDS:
        failures.append("main table of %d words, over %d" % (program.size, engine_r2.MAIN_WORDS))
    if program.sub_size > engine_r2.SUB_WORDS:
        failures.append("sub-program table of %d words, over %d" % (program.sub_size, engine_r2.SUB_WORDS))
    return failures


def identity_failures(results, reference):
    """Every result word of every case set equal to the reference, bit for bit."""
    failures = []
    for key in sorted(set(results) | set(reference)):
        if key not in results or key not in reference:
            failures.append("%s: in one set of results only" % key)
            continue
        ours = results[key]["words"]
        theirs = reference[key]["words"]
        if len(ours) != len(theirs):
            failures.append("%s: %d detections against %d" % (key, len(ours), len(theirs)))
            continue
        for index, (words, expected) in enumerate(zip(ours, theirs)):
            if words != expected:
                failures.append("%s: detection %d differs" % (key, index))
    return failures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    global GIVENS_LOOP
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--detections", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_COUNTS))
    parser.add_argument("--checks", action="store_true", help="also run the comparisons and checks")
    parser.add_argument("--givens-loop", type=int, default=GIVENS_LOOP, help="cycles of the Givens loop")
    parser.add_argument("--accuracy", type=int, default=40, help="detections per noise level")
    parser.add_argument("--dump", help="with --checks: write the result words of every case set to this file")
    parser.add_argument("--against", help="with --checks: result words that every case set must equal bit for bit")
    arguments = parser.parse_args()
    GIVENS_LOOP = arguments.givens_loop

    failures = []
    if (arguments.dump or arguments.against) and not arguments.checks:
        parser.error("--dump and --against need --checks")
    collected = {}
    runs = workload(arguments.detections, arguments.seed)
    print("Cycles per detection, revision 2 (mean of %d workload detections after the first, "
          "Givens loop %d)" % (len(runs) - 1, GIVENS_LOOP))
    print("%-6s %-8s %-8s %-8s %-8s %s" % ("lanes", "mean", "worst", "budget", "margin", "aim"))
    reports = {}
    for lanes in arguments.lanes:
        started = time.time()
        machine, grouped, report = cycle_report(runs, lanes)
        reports[lanes] = (machine, grouped, report)
        aim = ("%d" % AIM_TWO) if lanes == 2 else "-"
        print("%-6d %-8.0f %-8d %-8.0f %-8.0f %s   (%.0f s)" % (lanes, report["mean"], report["max"], budget(lanes),
                                                             budget(lanes) - report["mean"], aim,
                                                             time.time() - started))
    print()
    print("Mean cycles a detection by phase (covariance: the exposed wait at wcov)")
    print("%-6s " % "lanes" + " ".join("%-14s" % name for name in PHASES) + " covariance lane cycles")
    for lanes in arguments.lanes:
        phases = reports[lanes][2]["phases"]
        print("%-6d " % lanes + " ".join("%-14.0f" % phases[name] for name in PHASES)
              + " %.0f" % reports[lanes][2]["covariance"])
    print()
    print("Lane groups of the current detection a detection, by kind")
    kinds = sorted({kind for lanes in arguments.lanes for kind in reports[lanes][2]["groups"]})
    print("%-6s " % "lanes" + " ".join("%-11s" % kind[:11] for kind in kinds))
    for lanes in arguments.lanes:
        groups = reports[lanes][2]["groups"]
        print("%-6d " % lanes + " ".join("%-11.0f" % (groups[kind] / len(runs)) for kind in kinds))
    print()
    print("Householder groups a step k: R(k+1) rounds, then the groups of %s, at %s lanes"
          % (", ".join(STEP_PASSES), ", ".join(str(lanes) for lanes in arguments.lanes)))
    steps = {lanes: step_groups(lanes, runs[0]) for lanes in arguments.lanes}
    print("%-4s %-14s " % ("k", "R(k+1)") + " ".join("%-14s" % name for name in STEP_PASSES))
    for step in range(14):
        cells = [", ".join(str(len(engine_r2.rounds(lanes, range(step + 1, 16)))) for lanes in arguments.lanes)]
        cells += [", ".join(str(steps[lanes][step][name]) for lanes in arguments.lanes) for name in STEP_PASSES]
        print("%-4d " % step + " ".join("%-14s" % cell for cell in cells))
    print()
    print("Tables (limits: main %d words of %d bits, sub-programs %d words of %d bits)" % (
        engine_r2.MAIN_WORDS, engine.WORD_BITS, engine_r2.SUB_WORDS, engine_r2.SUB_WORD_BITS))
    print("%-6s %-9s %-11s %-10s %-18s %s" % ("lanes", "VR words", "main words", "sub words",
                                             "sub-programs a det", "loop, index, branch a det"))
    for lanes in arguments.lanes:
        machine = reports[lanes][0]
        program = program_r2.build_program(lanes)
        control = sum(machine.executed[name] for name in ("loop", "setx", "addx", "br", "jmp"))
        print("%-6d %-9d %-11d %-10d %-18.0f %.0f" % (lanes, machine.vr_size, program.size, program.sub_size,
                                                   len(machine.sub_starts) / len(runs), control / len(runs)))
        failures += ["%d lanes: %s" % (lanes, line) for line in table_failures(program)]
    program = program_r2.build_program(arguments.lanes[0])
    main, sub = program.filling()
    print()
    print("Main table words by phase and kind (the same at every lane count)")
    kinds = ("scalar", "lane", "loop and index", "branch", "other")
    print("%-15s " % "phase" + " ".join("%-15s" % kind for kind in kinds) + " total")
    for phase in PHASES:
        row = [main[(phase, kind)] for kind in kinds]
        print("%-15s " % phase + " ".join("%-15d" % value for value in row) + " %d" % sum(row))
    print()
    print("Sub-program table words by pass: " + ", ".join("%s %d" % item for item in sorted(sub.items())))
    print()
    print("Bank ports: at most one read and one write a bank and cycle, and the ownership table of "
          "section 4.1, asserted in every run above")

    if arguments.checks:
        print()
        print("Revision 1 against revision 2 (count equal, codes within %d LSB)" % CODE_LSB)
        sets = [("workload", runs, ["workload_%d" % index for index in range(len(runs))])]
        for index, builder in ((0, gen_cases.directed), (8, gen_cases.corner)):
            detections, names = case_set(builder, index, arguments.seed)
            sets.append((builder.__name__, detections, names))
        for lanes in arguments.lanes:
            for name, detections, names in sets:
                _, grouped_r1 = esprit_program.run(detections, lanes, GIVENS_LOOP)
                if name == "workload":
                    grouped_r2 = reports[lanes][1]
                else:
                    _, grouped_r2 = program_r2.run(detections, lanes, GIVENS_LOOP)
                collected["%s_%d" % (name, lanes)] = {"words": grouped_r2}
                missed, worst, notes = compare(grouped_r2, grouped_r1, names)
                print("%-6d %-10s %3d detections, largest code difference %d LSB, %s" % (
                    lanes, name, len(detections), worst, "pass" if not missed else "FAIL"))
                for line in missed + notes:
                    print("       " + line)
                failures += ["%d lanes %s" % (lanes, line) for line in missed]

        print()
        print("Accuracy against the floating-point reference, %d detections a noise level, 2 lanes "
              "(median at most %d code)" % (arguments.accuracy, MEDIAN_LIMIT))
        print("%-6s %-8s %-6s %-6s %-8s %-6s %-6s" % ("model", "noise", "runs", "count", "median", "p90", "max"))

        def run_r1(detections, lanes):
            return esprit_program.run(detections, lanes, GIVENS_LOOP)[1]

        noises = iter((300, 100, 30, 10, 3))

        def run_r2(detections, lanes):
            grouped = program_r2.run(detections, lanes, GIVENS_LOOP)[1]
            collected["accuracy_%d" % next(noises)] = {"words": grouped}
            return grouped

        for label, runner in (("rev 1", run_r1), ("rev 2", run_r2)):
            rows = accuracy(arguments.accuracy, 21, 2, runner)
            for row in rows:
                print("%-6s %-8.0f %-6d %-6d %-8.1f %-6.0f %-6d" % ((label,) + row))
            if label == "rev 2":
                failures += accuracy_failures(rows)

        if arguments.dump:
            with open(arguments.dump, "w") as handle:
                json.dump(collected, handle)
            print()
            print("Result words of %d case sets written to %s" % (len(collected), arguments.dump))
        if arguments.against:
            with open(arguments.against) as handle:
                reference = json.load(handle)
            missed = identity_failures(collected, reference)
            print()
            print("Bit identity against %s: %d case sets, %s" % (
                arguments.against, len(reference), "pass" if not missed else "FAIL"))
            for line in missed:
                print("       " + line)
            failures += ["bit identity: %s" % line for line in missed]

        print()
        missed = bad_inputs(2, collected)
        print("Checks on bad inputs: %s" % ("each failed as it must" if not missed else
                                          "NOT FAILED: " + ", ".join(missed)))
        failures += ["check did not fail on a bad input: %s" % name for name in missed]

    print()
    print("RESULT %s" % ("PASS" if not failures else "FAIL (%d)" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("RESULT FAIL: check could not run: %r" % error)
        raise
