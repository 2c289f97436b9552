#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases_r2.py : testbench case files of engine revision 2
# ----------------------------------------------------------------------------
"""Writes the testbench case files with the results of engine revision 2.

The files of the revision-1 runs keep their names, detections and format, and
take their expected words and cycles from the revision-2 model. The files of
the revision-2 runs add two header fields: the covariance cycles exposed at
the detection's wcov, and the cycles from its wcov to its lcov. The
Householder file adds a third, the exponent of the largest eigenvalue of the
exact covariance, which is found apart from the model; it is written only
when the model runs all its detections and agrees with that exponent.
"""

import argparse
import math
import os
import sys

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
from gen_cases import Detection, Source, separated_sources, synthesize  # noqa: E402

GENERATOR = "model/r2/gen_cases_r2.py"
ROOT      = os.path.dirname(os.path.dirname(HERE))

# ----------------------------------------------------------------------------
# Revision-2 model with a record of each detection's timing
# ----------------------------------------------------------------------------
class RecordingMachine(engine_r2.MachineR2):
    """Keeps, for each wcov, the cycles it waited for the covariance, and each lcov."""

    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.covariance_waits = []
        self.lcov_cycles = []

    def _wcov(self, issue):
        start = super()._wcov(issue)
        self.covariance_waits.append(start - issue)
        return start

    def _lcov(self, issue):
        self.lcov_cycles.append(issue)
        return super()._lcov(issue)


class Timing:
    def __init__(self, cycles, exposed, lcov):
        self.cycles = cycles        # wcov to the next wcov, as detection_cycles gives
        self.exposed = exposed      # wait for the own covariance at the own wcov
        self.lcov = lcov            # own wcov to own lcov, -1 where none was issued


def run_r2(detections, lanes):
    """Words and timing of each detection, run back to back in the revision-2 model."""
    machine = RecordingMachine(program_r2.build_program(lanes), lanes, givens_loop=engine.GIVENS_LOOP)
    machine.run(detections)
    grouped = []
    current = []
    for _, word in machine.results:
        current.append(word)
        if (word >> 53) & 1:
            grouped.append(current)
            current = []
    if current or len(grouped) != len(detections):
        raise RuntimeError("%d detections gave %d complete result sets" % (len(detections), len(grouped)))
    cycles = machine.detection_cycles()
    starts = machine.start_cycles
    timings = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else None
        lcov = [cycle - start for cycle in machine.lcov_cycles if cycle >= start and (end is None or cycle < end)]
        timings.append(Timing(cycles[index], machine.covariance_waits[index], lcov[0] if lcov else -1))
    return grouped, timings


def run_r1(detections, lanes):
    """Words and cycles of the revision-1 model, for the bench's own check on revision 1."""
    machine, grouped = esprit_program.run(detections, lanes)
    return grouped, [Timing(cycles, 0, 0) for cycles in machine.detection_cycles()]


MODELS = {"r2": run_r2, "r1": run_r1}


def model_detections(detections, tags):
    return [engine.Detection(detection.channels, tag, detection.threshold, detection.limit, detection.sweep_limit)
            for detection, tag in zip(detections, tags)]


# ----------------------------------------------------------------------------
# Detections of the revision-2 runs
# ----------------------------------------------------------------------------
ALL_ZERO = [(0, 0)] * 64


def four_sources(rng, noise=30.0):
    """Four separated sources that the floating-point reference counts as four."""
    while True:
        sources = separated_sources(rng, 4)
        channels = synthesize(sources, noise, rng)
        result = esprit_float.run_detection(gen_cases.to_complex(channels), gen_cases.THRESHOLD, 4,
                                            esprit_float.SWEEP_LIMIT)
        if result.count == 4:
            return sources, channels


def detection_of(rng, kind, name, noise):
    """One detection of kind 0 (all zero), 1 to 3 (separated sources) or 4 (four counted)."""
    if kind == 0:
        return Detection("%s_n0" % name, list(ALL_ZERO))
    if kind == 4:
        sources, channels = four_sources(rng, noise)
    else:
        sources = separated_sources(rng, kind)
        channels = synthesize(sources, noise, rng)
    return Detection("%s_n%d" % (name, kind), channels, sources=sources)


def overlap(rng):
    """Back to back, one to four sources, so that each covariance runs beside its predecessor."""
    return [detection_of(rng, int(kind), "overlap_%d" % index, float(rng.uniform(10.0, 100.0)))
            for index, kind in enumerate("4414234144")]


def reset_pairs(rng):
    """Four-source snapshots at the reset configuration and at SOURCE_LIMIT 2."""
    cases = []
    for index in range(4):
        sources, channels = four_sources(rng)
        cases.append(Detection("reset_pair_%d_n4" % index, channels, sources=sources))
        cases.append(Detection("reset_pair_%d_limit_two_n2" % index, channels, limit=2, sources=sources))
    return cases


def hold(rng):
    """Held results: the third detection has one source, so the fourth's covariance runs in the hold."""
    return [detection_of(rng, int(kind), "hold_%d" % index, float(rng.uniform(10.0, 100.0)))
            for index, kind in enumerate("44140444")]


def sweep_next(rng):
    """A detection at a small sweep limit, then one at the reset limit right behind it."""
    cases = []
    for index, (limit, count) in enumerate(((3, 2), (0, 3), (1, 4))):
        sources = separated_sources(rng, count)
        cases.append(Detection("sweep_%d_limit_%d" % (index, limit), synthesize(sources, 50.0, rng),
                               sources=sources, sweep_limit=limit))
        sources, channels = four_sources(rng)
        cases.append(Detection("sweep_%d_next_n4" % index, channels, sources=sources))
    return cases


def zero_four(rng):
    """All-zero snapshots (no source) beside four-source ones, both orders and twice in a row."""
    return [detection_of(rng, int(kind), "zero_four_%d" % index, float(rng.uniform(10.0, 100.0)))
            for index, kind in enumerate("4040044040")]


def sources_of(detection):
    """Source count the case was designed for, None where QR stops early."""
    if "_n" not in detection.name:
        return None
    return int(detection.name.rsplit("_n", 1)[1])


# ----------------------------------------------------------------------------
# Householder cases
# ----------------------------------------------------------------------------
# Column 1 of every row, (I, Q) of rows 0 to 7. Its covariance has four
# distinct eigenvalues, each of multiplicity four, the largest 0.38239.
COLUMN_ONE = [(25019, 30690), (5969, -19836), (24690, 17923), (12520, 20410),
              (-12181, -9397), (-24492, -16824), (26506, -8254), (8461, -30418)]

# Three channels, (channel, I, Q)
THREE_CHANNELS = [(1, 25151, -27428), (54, -19435, -22545), (60, -11327, -12996)]

HOUSEHOLDER_FILE = "householder.txt"
HOUSEHOLDER_TAG  = 0xF000

# The largest eigenvalue must sit at least this share inside its octave, so
# that the rounding of QR cannot move it across a power of two.
OCTAVE_MARGIN = 2.0 ** -6


def halved(value):
    """value / 2, rounded half to even."""
    return round(value / 2)


def householder():
    """(detection, designed exponent or None) of the Householder run, in the order sent."""
    column = list(ALL_ZERO)
    half = list(ALL_ZERO)
    for row, (real, imag) in enumerate(COLUMN_ONE):
        column[8 * row + 1] = (real, imag)
        half[8 * row + 1] = (halved(real), halved(imag))
    three = list(ALL_ZERO)
    for channel, real, imag in THREE_CHANNELS:
        three[channel] = (real, imag)
    return [(Detection("householder_column", column), -1),
            (Detection("householder_column_half", half), -3),
            (Detection("householder_three_channels", three), None)]


def exact_covariance(channels):
    """Forward-backward covariance of the snapshot in floating point, samples times 2^-17."""
    snapshot = gen_cases.to_complex(channels).reshape(8, 8) / 2.0 ** 17
    covariance = np.zeros((16, 16), dtype=complex)
    for origin in range(25):
        row, column = divmod(origin, 5)
        forward = np.array([snapshot[row + k // 4, column + k % 4] for k in range(16)])
        backward = np.conj(forward[::-1])
        covariance += np.outer(forward, forward.conj()) + np.outer(backward, backward.conj())
    return covariance


def largest_exponent(channels):
    """Exponent of the largest eigenvalue as a normalised word, -128 for zero, and its place in the octave.

    A normalised positive word has its mantissa in [2^16, 2^17), so a value in
    [2^(E-1), 2^E) has exponent E.
    """
    largest = float(np.linalg.eigvalsh(exact_covariance(channels))[-1])
    if largest <= 0.0:
        return -128, 0.5
    exponent = math.floor(math.log2(largest)) + 1
    return exponent, largest / 2.0 ** (exponent - 1) - 1.0


def householder_file(folder, lanes):
    """Writes the Householder case file, or nothing with the list of failures."""
    designed = householder()
    detections = [detection for detection, _ in designed]
    tags = [HOUSEHOLDER_TAG + offset for offset in range(len(detections))]
    failures = []

    exponents = []
    for detection, exponent in designed:
        found, place = largest_exponent(detection.channels)
        if exponent is not None and found != exponent:
            failures.append("%s: largest eigenvalue at exponent %d, designed for %d" % (detection.name, found,
                                                                                      exponent))
        if not OCTAVE_MARGIN <= place <= 1.0 - OCTAVE_MARGIN:
            failures.append("%s: largest eigenvalue within %.4f of a power of two" % (detection.name,
                                                                                    min(place, 1.0 - place)))
        exponents.append(found)

    try:
        grouped, timings = run_r2(model_detections(detections, tags), lanes)
        failures += alone_failures(HOUSEHOLDER_FILE, model_detections(detections, tags), grouped, lanes, run_r2)
    except (AssertionError, ArithmeticError, RuntimeError, ValueError) as error:
        return failures + ["%s: the model stopped: %s: %s" % (HOUSEHOLDER_FILE, type(error).__name__, error)]

    for detection, words, exponent in zip(detections, grouped, exponents):
        fields = [esprit_program.decode_word(word) for word in words]
        found = sorted(set(field[7] for field in fields))
        if found != [exponent]:
            failures.append("%s: exponent field %s, largest eigenvalue at %d" % (
                detection.name, " ".join("%d" % value for value in found), exponent))
        if any(field[5] or field[6] for field in fields):
            failures.append("%s: a flag is set, none designed" % detection.name)
    if failures:
        return failures

    note = "revision-2 model, %d lanes, exponents from the exact covariance" % lanes
    write_file(os.path.join(folder, HOUSEHOLDER_FILE), detections, grouped, timings, tags, note, True, exponents)
    for detection, tag, words, timing, exponent in zip(detections, tags, grouped, timings, exponents):
        print("%-17s %04x %-26s count %d cycles %5d exponent %d" % (
            HOUSEHOLDER_FILE, tag, detection.name, esprit_program.decode_word(words[0])[3], timing.cycles, exponent))
    return []


# ----------------------------------------------------------------------------
# Case sets: (file, builder, index of the random stream, first tag, revision-2 run)
# ----------------------------------------------------------------------------
REVISION_1_SETS = [
    ("directed.txt",     gen_cases.directed,         0, 0x1000),
    ("sources.txt",      gen_cases.source_sweep,     1, 0x2000),
    ("two_source.txt",   gen_cases.two_source_sweep, 2, 0x3000),
    ("workload.txt",     gen_cases.workload,         3, 0x4000),
    ("zero.txt",         gen_cases.zero,             4, 0x5000),
    ("config_pairs.txt", gen_cases.config_pairs,     5, 0x6000),
    ("saturation.txt",   gen_cases.saturation,       6, 0x7000),
    ("sweep_limit.txt",  gen_cases.sweep_limit,      7, 0x8000),
    ("corner.txt",       gen_cases.corner,           8, 0x9000),
]

REVISION_2_SETS = [
    ("overlap.txt",      overlap,      16, 0xA000),
    ("reset_pairs.txt",  reset_pairs,  17, 0xB000),
    ("hold.txt",         hold,         18, 0xC000),
    ("sweep_next.txt",   sweep_next,   19, 0xD000),
    ("zero_four.txt",    zero_four,    20, 0xE000),
]


# ----------------------------------------------------------------------------
# Writer and checks
# ----------------------------------------------------------------------------
def design_failures(name, detections, grouped):
    """The revision-2 files must hold the cases they were designed for."""
    failures = []
    for detection, words in zip(detections, grouped):
        fields = esprit_program.decode_word(words[0])
        count, sweep = fields[3], fields[5]
        if sources_of(detection) is not None and count != sources_of(detection):
            failures.append("%s %s: %d sources, designed for %d" % (name, detection.name, count,
                                                                    sources_of(detection)))
        designed_sweep = detection.sweep_limit < 40
        if bool(sweep) != designed_sweep:
            failures.append("%s %s: sweep_limit flag %d" % (name, detection.name, sweep))
    return failures


def write_file(path, detections, grouped, timings, tags, note, extended, exponents=None):
    lines = ["// Generated by %s (%s). Do not edit." % (GENERATOR, note), "%d" % len(detections)]
    for index, (detection, tag, words, timing) in enumerate(zip(detections, tags, grouped, timings)):
        header = "%04x %04x %x %d %d %d" % (tag, detection.threshold, detection.limit, len(words), timing.cycles,
                                            detection.sweep_limit)
        if extended:
            header += " %d %d" % (timing.exposed, timing.lcov)
        if exponents is not None:
            header += " %d" % exponents[index]
        lines.append(header)
        for word in gen_cases.beats(detection.channels):
            lines.append("%032x" % word)
        for word in words:
            lines.append("%016x" % word)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_file(path):
    """[(header fields, beats, words)] of a case file."""
    with open(path) as handle:
        lines = [line.strip() for line in handle.read().splitlines()]
    count = int(lines[1])
    position = 2
    entries = []
    for _ in range(count):
        header = lines[position].split()
        words = int(header[3])
        beats = [int(line, 16) for line in lines[position + 1:position + 17]]
        results = [int(line, 16) for line in lines[position + 17:position + 17 + words]]
        if len(beats) != 16 or len(results) != words:
            raise ValueError("%s: detection %d is cut short" % (path, len(entries)))
        entries.append((header, beats, results))
        position += 17 + words
    return entries


def compare_revision_1(name, entries_r2, folder_r1):
    """Differences to the revision-1 file of the same name; inputs must be identical."""
    entries_r1 = read_file(os.path.join(folder_r1, name))
    failures = []
    if len(entries_r1) != len(entries_r2):
        return ["%s: %d detections against %d in revision 1" % (name, len(entries_r2), len(entries_r1))], None
    words_r1 = words_r2 = differing = detections = counts = 0
    for index, ((header_r2, beats_r2, results_r2), (header_r1, beats_r1, results_r1)) in enumerate(
            zip(entries_r2, entries_r1)):
        kept = [0, 1, 2] + ([5] if len(header_r1) > 5 else [])
        if beats_r2 != beats_r1 or [header_r2[k] for k in kept] != [header_r1[k] for k in kept]:
            failures.append("%s detection %d: input or configuration differs from revision 1" % (name, index))
        words_r1 += len(results_r1)
        words_r2 += len(results_r2)
        changed = sum(1 for position in range(max(len(results_r1), len(results_r2)))
                      if position >= len(results_r1) or position >= len(results_r2)
                      or results_r1[position] != results_r2[position])
        differing += changed
        detections += 1 if changed else 0
        counts += 1 if len(results_r1) != len(results_r2) else 0
    return failures, (len(entries_r2), words_r1, words_r2, differing, detections, counts)


def alone_failures(name, detections, grouped, lanes, model):
    """Each detection run alone must give the words it gave back to back."""
    failures = []
    for index, detection in enumerate(detections):
        words, _ = model([detection], lanes)
        if words[0] != grouped[index]:
            failures.append("%s detection %d: words alone differ from words back to back" % (name, index))
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--model", choices=sorted(MODELS), default="r2",
                        help="r1 writes the revision-2 runs' files from revision 1, for the bench's own check")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None, help="file names to write (default: all)")
    parser.add_argument("--revision-1", dest="revision_1", default=os.path.join(ROOT, "tests", "cases", "revision_1"),
                        help="folder of the revision-1 files to compare with")
    parser.add_argument("--alone", action="store_true", help="also run each detection alone and compare")
    arguments = parser.parse_args()

    model = MODELS[arguments.model]
    sets = [(entry, False) for entry in REVISION_1_SETS if arguments.model == "r2"]
    sets += [(entry, True) for entry in REVISION_2_SETS]
    os.makedirs(arguments.folder, exist_ok=True)
    note = "%s model, %d lanes, seed %d" % ("revision-2" if arguments.model == "r2" else "revision-1",
                                            arguments.lanes, arguments.seed)
    failures = []
    table = []

    # The Householder file goes first, and a failure there writes no file at all
    if arguments.model == "r2" and (arguments.only is None or HOUSEHOLDER_FILE in arguments.only):
        failures = householder_file(arguments.folder, arguments.lanes)
        if failures:
            for line in failures:
                print("FAIL " + line)
            print("Case files of %s: FAIL (%d), no file written" % (note, len(failures)))
            return 1

    for (name, builder, stream, first_tag), extended in sets:
        if arguments.only is not None and name not in arguments.only:
            continue
        rng = np.random.default_rng([arguments.seed, stream])
        detections = builder(rng)
        tags = [(first_tag + offset) & 0xFFFF for offset in range(len(detections))]
        grouped, timings = model(model_detections(detections, tags), arguments.lanes)
        path = os.path.join(arguments.folder, name)
        write_file(path, detections, grouped, timings, tags, note, extended)
        if extended and arguments.model == "r2":
            failures += design_failures(name, detections, grouped)
        if arguments.alone:
            failures += alone_failures(name, model_detections(detections, tags), grouped, arguments.lanes, model)
        for detection, tag, words, timing in zip(detections, tags, grouped, timings):
            fields = esprit_program.decode_word(words[0])
            print("%-17s %04x %-26s count %d cycles %5d exposed %5d lcov %5d%s%s" % (
                name, tag, detection.name, fields[3], timing.cycles, timing.exposed, timing.lcov,
                " sweep-limit" if fields[5] else "", " saturation" if fields[6] else ""))
        if not extended:
            missed, row = compare_revision_1(name, read_file(path), arguments.revision_1)
            failures += missed
            if row:
                table.append((name,) + row)

    if table:
        print()
        print("%-17s %10s %8s %8s %9s %10s %7s" % ("file", "detections", "words r1", "words r2", "differing",
                                                  "detections", "counts"))
        for row in table:
            print("%-17s %10d %8d %8d %9d %10d %7d" % row)
        print("inputs and configurations identical to revision 1 in %d files: %s"
              % (len(table), "no" if any("input" in line for line in failures) else "yes"))
    for line in failures:
        print("FAIL " + line)
    print("Case files of %s: %s" % (note, "FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
