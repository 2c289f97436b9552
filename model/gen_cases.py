#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : snapshot synthesis and testbench case files
# ----------------------------------------------------------------------------
"""Writes the revision-1 case files, tests/cases/revision_1/*.txt.

Each file starts with one comment line, then the number of detections, then
per detection a header (tag, threshold and source limit in hexadecimal; result
words, model cycles and sweep limit in decimal), its 16 beats and its expected
result words in hexadecimal.
"""

import argparse
import dataclasses
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import esprit_float  # noqa: E402

# ----------------------------------------------------------------------------
# Snapshot synthesis
# ----------------------------------------------------------------------------
FULL_SCALE = 32767
BEATS      = 16


@dataclasses.dataclass
class Source:
    azimuth: int            # phase step along array columns, pi/32768 units
    elevation: int          # phase step along array rows, pi/32768 units
    amplitude: float        # peak amplitude in LSB
    phase: float = None     # carrier phase in radians; random when None


def saturate(value):
    return int(max(-FULL_SCALE - 1, min(FULL_SCALE, value)))


def synthesize(sources, noise, rng):
    """64 channels as (I, Q) integer pairs, channel c at row c/8, column c%8.

    noise is the standard deviation of I and of Q in LSB. Values are rounded
    to the nearest integer and saturated to 16 bits.
    """
    rows = np.arange(esprit_float.ARRAY_ROWS)[:, None]
    columns = np.arange(esprit_float.ARRAY_COLUMNS)[None, :]
    field = np.zeros((esprit_float.ARRAY_ROWS, esprit_float.ARRAY_COLUMNS), dtype=complex)
    for source in sources:
        phase = source.phase
        if phase is None:
            phase = rng.uniform(0.0, 2.0 * math.pi)
        step_column = esprit_float.code_to_phase(source.azimuth)
        step_row = esprit_float.code_to_phase(source.elevation)
        field += source.amplitude * np.exp(1j * (step_column * columns + step_row * rows + phase))
    if noise > 0.0:
        field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    channels = []
    for value in field.reshape(-1):
        channels.append((saturate(round(value.real)), saturate(round(value.imag))))
    return channels


def to_complex(channels):
    return np.array([complex(real, imag) for real, imag in channels])


def beats(channels):
    """16 beats of 128 bits: channel 4b+j in bits 32j+31:32j, I low, Q high."""
    words = []
    for beat in range(BEATS):
        word = 0
        for slot in range(4):
            real, imag = channels[4 * beat + slot]
            lane = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
            word |= lane << (32 * slot)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------
def result_word(azimuth, elevation, tag, index, count, last, sweep_limit, saturation, exponent):
    word = azimuth & 0xFFFF
    word |= (elevation & 0xFFFF) << 16
    word |= (tag & 0xFFFF) << 32
    word |= (index & 0x3) << 48
    word |= (count & 0x7) << 50
    word |= int(bool(last)) << 53
    word |= int(bool(sweep_limit)) << 54
    word |= int(bool(saturation)) << 55
    word |= (exponent & 0xFF) << 56
    return word


@dataclasses.dataclass
class Expected:
    words: list
    cycles: int
    count: int
    azimuth: list
    elevation: list
    sweep_limit: bool
    saturation: bool


def float_reference(detections, tags):
    """Expected words from the floating-point reference (exponent field 0)."""
    expected = []
    for detection, tag in zip(detections, tags):
        result = esprit_float.run_detection(to_complex(detection.channels), detection.threshold,
                                            detection.limit, detection.sweep_limit)
        words = []
        if result.count == 0:
            words.append(result_word(0, 0, tag, 0, 0, True, result.sweep_limit, False, 0))
        for index in range(result.count):
            words.append(result_word(result.azimuth_codes[index], result.elevation_codes[index], tag,
                                     index, result.count, index == result.count - 1,
                                     result.sweep_limit, False, 0))
        expected.append(Expected(words, 0, result.count, result.azimuth_codes,
                                 result.elevation_codes, result.sweep_limit, False))
    return expected


def exact_reference(detections, tags, lanes=2):
    """Expected words and cycles of the bit-exact program, detections run back to back."""
    import engine
    import esprit_program
    runs = [engine.Detection(detection.channels, tag, detection.threshold, detection.limit,
                             detection.sweep_limit)
            for detection, tag in zip(detections, tags)]
    machine, grouped = esprit_program.run(runs, lanes)
    cycles = machine.detection_cycles()
    expected = []
    for words, count_cycles in zip(grouped, cycles):
        fields = [esprit_program.decode_word(word) for word in words]
        count = fields[0][3]
        expected.append(Expected(words, count_cycles, count,
                                 [field[0] for field in fields[:count]],
                                 [field[1] for field in fields[:count]],
                                 bool(fields[0][5]), bool(fields[0][6])))
    return expected


REFERENCES = {"float": float_reference, "exact": exact_reference}


# ----------------------------------------------------------------------------
# Detections and case files
# ----------------------------------------------------------------------------
THRESHOLD = esprit_float.THRESHOLD_DEFAULT
LIMIT     = esprit_float.SOURCE_LIMIT_RESET


@dataclasses.dataclass
class Detection:
    name: str
    channels: list
    threshold: int = THRESHOLD
    limit: int = LIMIT
    sources: list = dataclasses.field(default_factory=list)
    sweep_limit: int = esprit_float.SWEEP_LIMIT


def directed(rng):
    """One detection for each directed case, in a fixed order."""
    cases = []

    # no source and degenerate inputs
    cases.append(Detection("noise_only", synthesize([], 300.0, rng)))
    cases.append(Detection("noise_only_limit_zero", synthesize([], 300.0, rng), limit=0))
    cases.append(Detection("all_zero", [(0, 0)] * 64))
    cases.append(Detection("identical_channels", [(1234, -567)] * 64))
    cases.append(Detection("identical_full_scale", [(FULL_SCALE, -FULL_SCALE - 1)] * 64))

    # shared axes
    shared_azimuth = [Source(6000, -9000, 3000.0), Source(6000, 7000, 2500.0)]
    cases.append(Detection("shared_azimuth", synthesize(shared_azimuth, 20.0, rng), sources=shared_azimuth))
    shared_elevation = [Source(-6000, 4000, 3000.0), Source(9000, 4000, 2500.0)]
    cases.append(Detection("shared_elevation", synthesize(shared_elevation, 20.0, rng),
                           sources=shared_elevation))

    # strong clean source, 60 dB above the noise
    clean = [Source(3333, -4444, 10000.0)]
    cases.append(Detection("clean_60db", synthesize(clean, 10000.0 / 1000.0 / math.sqrt(2.0), rng),
                           sources=clean))

    # input saturation: two sources driven past full scale
    loud = [Source(2000, 5000, 30000.0), Source(-7000, -3000, 20000.0)]
    cases.append(Detection("input_saturation", synthesize(loud, 100.0, rng), sources=loud))

    # three and four sources, and source limits
    three = [Source(6000, -9000, 3000.0), Source(-6000, 9000, 2500.0), Source(15000, 2000, 2000.0)]
    cases.append(Detection("three_sources", synthesize(three, 20.0, rng), sources=three))
    four = three + [Source(-15000, -20000, 2000.0)]
    cases.append(Detection("four_sources", synthesize(four, 20.0, rng), sources=four))
    cases.append(Detection("four_sources_limit_two", synthesize(four, 20.0, rng), limit=2, sources=four))
    cases.append(Detection("four_sources_limit_seven", synthesize(four, 20.0, rng), limit=7, sources=four))
    cases.append(Detection("threshold_high", synthesize(four, 20.0, rng), threshold=0xC000, sources=four))
    return cases


def random_sources(rng, count):
    sources = []
    for _ in range(count):
        sources.append(Source(int(rng.integers(-24000, 24000)), int(rng.integers(-24000, 24000)),
                              float(rng.uniform(500.0, 8000.0))))
    return sources


def separated_sources(rng, count, spacing=2500):
    """Random sources at least spacing codes apart on one axis or the other."""
    while True:
        sources = random_sources(rng, count)
        apart = True
        for first in range(count):
            for second in range(first):
                distance = max(esprit_float.code_distance(sources[first].azimuth, sources[second].azimuth),
                               esprit_float.code_distance(sources[first].elevation, sources[second].elevation))
                apart = apart and distance >= spacing
        if apart:
            return sources


def source_sweep(rng, per_count=6):
    """Separated sources, one to four, at moderate SNR."""
    cases = []
    for count in range(1, 5):
        for index in range(per_count):
            sources = separated_sources(rng, count)
            noise = float(rng.uniform(10.0, 100.0))
            cases.append(Detection("sources_%d_%d" % (count, index), synthesize(sources, noise, rng),
                                   sources=sources))
    return cases


def workload(rng, detections=64):
    """Sustained set at the reset configuration, one to four sources."""
    cases = []
    for index in range(detections):
        count = int(rng.integers(1, 5))
        sources = separated_sources(rng, count)
        noise = float(rng.uniform(10.0, 300.0))
        cases.append(Detection("workload_%d" % index, synthesize(sources, noise, rng), sources=sources))
    return cases


def two_source_sweep(rng, steps=16):
    """Two sources at 10 dB per channel over a sweep of separations."""
    cases = []
    for step in range(steps):
        separation = 1500 + step * 1500
        sources = [Source(-separation // 2, 3000, 1000.0), Source(separation // 2, -2000, 1000.0)]
        noise = 1000.0 / math.sqrt(10.0) / math.sqrt(2.0)
        cases.append(Detection("two_source_%d" % step, synthesize(sources, noise, rng), sources=sources))
    return cases


def zero(rng):
    """All-zero snapshots and single-channel impulses."""
    cases = [Detection("all_zero", [(0, 0)] * 64)]
    impulse = [(0, 0)] * 64
    impulse[27] = (1, 0)
    cases.append(Detection("one_lsb_channel_27", impulse))
    cases.append(Detection("all_zero_limit_zero", [(0, 0)] * 64, limit=0))
    return cases


def config_pairs(rng):
    """Pairs of identical snapshots under two configurations, reset one first."""
    cases = []
    three = [Source(6000, -9000, 3000.0), Source(-6000, 9000, 600.0), Source(15000, 2000, 300.0)]
    channels = synthesize(three, 10.0, rng)
    cases.append(Detection("pair_threshold_reset", channels, sources=three))
    cases.append(Detection("pair_threshold_1f40", channels, threshold=0x1F40, sources=three))
    four = separated_sources(rng, 4)
    channels = synthesize(four, 20.0, rng)
    cases.append(Detection("pair_limit_reset", channels, sources=four))
    cases.append(Detection("pair_limit_two", channels, limit=2, sources=four))
    channels = synthesize([], 300.0, rng)
    cases.append(Detection("pair_noise_reset", channels))
    cases.append(Detection("pair_noise_limit_zero", channels, limit=0))
    return cases


def saturation(rng):
    """Inputs at and past full scale, and a sparse one that saturates."""
    cases = []
    loud = [Source(2000, 5000, 30000.0), Source(-7000, -3000, 20000.0)]
    cases.append(Detection("two_sources_clipped", synthesize(loud, 100.0, rng), sources=loud))
    square = [(FULL_SCALE if (index * 7) % 3 else -FULL_SCALE - 1,
               -FULL_SCALE - 1 if (index * 5) % 2 else FULL_SCALE) for index in range(64)]
    cases.append(Detection("full_scale_pattern", square))
    one = [Source(-11000, 13000, 46000.0)]
    cases.append(Detection("one_source_clipped", synthesize(one, 0.0, rng), sources=one))

    # Single-LSB channels leave the pairing a Wilkinson denominator so small that
    # its reciprocal clips at exponent 127: the first pair in revision 1 only,
    # the three channels in revision 2
    sparse = [(0, 0)] * 64
    sparse[27] = (-1, 1)
    sparse[52] = (1, 0)
    cases.append(Detection("two_lsb_channels", sparse))
    sparse = [(0, 0)] * 64
    sparse[11] = (-1, 0)
    sparse[47] = (1, 0)
    sparse[61] = (1, 1)
    cases.append(Detection("three_lsb_channels", sparse))
    return cases


def corner(rng):
    """Structured inputs: equal exponents, zero quadrature, extreme samples, equal eigenvalues."""
    cases = []
    cases.append(Detection("real_constant", [(0x4000, 0)] * 64))
    cases.append(Detection("azimuth_pi", [(0x2000 if column % 2 == 0 else -0x2000, 0)
                                          for row in range(8) for column in range(8)]))
    cases.append(Detection("elevation_pi", [(0x2000 if row % 2 == 0 else -0x2000, 0)
                                            for row in range(8) for column in range(8)]))
    cases.append(Detection("checkerboard", [(0x2000 if (row + column) % 2 == 0 else -0x2000, 0)
                                            for row in range(8) for column in range(8)]))
    impulse = [(0, 0)] * 64
    impulse[27] = (0x7FFF, 0x7FFF)
    cases.append(Detection("impulse_full_scale", impulse))
    cases.append(Detection("most_negative", [(-32768, -32768)] * 64))
    orthogonal = [Source(0, 0, 4096.0, 0.0), Source(16384, 0, 4096.0, 0.0)]
    cases.append(Detection("orthogonal_pair", synthesize(orthogonal, 0.0, rng), sources=orthogonal))
    bins = [Source(azimuth, elevation, 2048.0, 0.0) for azimuth in (0, 16384) for elevation in (0, 16384)]
    cases.append(Detection("orthogonal_four", synthesize(bins, 0.0, rng), sources=bins))
    pair = [Source(5000, -3000, 3000.0), Source(-8000, 6000, 2000.0)]
    channels = synthesize(pair, 30.0, rng)
    cases.append(Detection("pair_limit_one", channels, limit=1, sources=pair))
    cases.append(Detection("pair_threshold_zero", channels, threshold=0x0000, sources=pair))
    cases.append(Detection("pair_threshold_full", channels, threshold=0xFFFF, sources=pair))
    return cases


def sweep_limit(rng):
    """Detections run with a small sweep limit so that QR stops early."""
    cases = []
    for index in range(3):
        sources = separated_sources(rng, 1 + index)
        cases.append(Detection("sweep_limit_%d" % index, synthesize(sources, 50.0, rng),
                               sources=sources, sweep_limit=3))
    return cases


def write_file(path, detections, reference, first_tag, note):
    tags = [(first_tag + offset) & 0xFFFF for offset in range(len(detections))]
    expected = reference(detections, tags)
    lines = ["// Generated by model/gen_cases.py (%s). Do not edit." % note, "%d" % len(detections)]
    for detection, tag, result in zip(detections, tags, expected):
        lines.append("%04x %04x %x %d %d %d" % (tag, detection.threshold, detection.limit,
                                                len(result.words), result.cycles,
                                                detection.sweep_limit))
        for word in beats(detection.channels):
            lines.append("%032x" % word)
        for word in result.words:
            lines.append("%016x" % word)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return list(zip(detections, tags, expected))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "revision_1"))
    parser.add_argument("--reference", choices=sorted(REFERENCES), default="exact")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None, help="file names to write (default: all)")
    arguments = parser.parse_args()

    reference = REFERENCES[arguments.reference]
    os.makedirs(arguments.output, exist_ok=True)
    note = "%s reference, seed %d" % (arguments.reference, arguments.seed)
    sets = [
        ("directed.txt",     directed,          0x1000),
        ("sources.txt",      source_sweep,      0x2000),
        ("two_source.txt",   two_source_sweep,  0x3000),
        ("workload.txt",     workload,          0x4000),
        ("zero.txt",         zero,              0x5000),
        ("config_pairs.txt", config_pairs,      0x6000),
        ("saturation.txt",   saturation,        0x7000),
        ("sweep_limit.txt",  sweep_limit,       0x8000),
        ("corner.txt",       corner,            0x9000),
    ]
    for index, (name, builder, first_tag) in enumerate(sets):
        if arguments.only is not None and name not in arguments.only:
            continue
        rng = np.random.default_rng([arguments.seed, index])
        summary = write_file(os.path.join(arguments.output, name), builder(rng), reference, first_tag, note)
        for detection, tag, expected in summary:
            print("%-18s %04x %-26s count %d az %s el %s cycles %d%s%s" % (
                name, tag, detection.name, expected.count, expected.azimuth, expected.elevation,
                expected.cycles, " sweep-limit" if expected.sweep_limit else "",
                " saturation" if expected.saturation else ""))


if __name__ == "__main__":
    main()
