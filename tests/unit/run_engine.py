#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_engine.py : engine RTL against the schedule model
# ----------------------------------------------------------------------------
"""Runs a schedule in the model and in the engine RTL and compares result
words, their cycles, the banks and the scalar registers.

With no case file it runs the example schedule on two random detections;
with --program esprit every file of tests/cases by default.
"""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402
import engine  # noqa: E402
import rom_gen  # noqa: E402

BUILD = os.path.join(ROOT, "build", "engine")
DETECTIONS = 64
RESULTS = 256

RTL = [
    "rtl/riftia_engine.sv", "rtl/riftia_sequencer.sv", "rtl/riftia_lane_control.sv",
    "rtl/riftia_bank_array.sv", "rtl/riftia_lane.sv", "rtl/riftia_cmul.sv",
    "rtl/riftia_normalizer.sv", "rtl/riftia_reduction_tree.sv", "rtl/riftia_rotation_unit.sv",
    "rtl/riftia_rsqrt.sv", "rtl/riftia_rsqrt_table.sv", "rtl/riftia_givens.sv",
    "rtl/riftia_scalar_pipe.sv", "rtl/riftia_angle_unit.sv", "rtl/riftia_cordic.sv",
    "rtl/riftia_rf32x46.sv", "rtl/riftia_clock_gate.sv", "macros/fakeregfile_32x46.sv",
    "macros/ICGx1_ASAP7_75t_L.sv",
]


def write_hex(name, values, digits):
    with open(os.path.join(BUILD, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_cases(path, limit):
    """Detections of a case file (tests/cases format) and their expected words."""
    tokens = open(path).read().split("\n", 1)[1].split()
    count = int(tokens[0])
    position = 1
    detections = []
    expected = []
    for _ in range(count):
        tag, threshold, source_limit = (int(tokens[position + k], 16) for k in range(3))
        words = int(tokens[position + 3])
        sweep = int(tokens[position + 5])
        position += 6
        beats = [int(tokens[position + k], 16) for k in range(16)]
        position += 16
        expected.append([int(tokens[position + k], 16) for k in range(words)])
        position += words
        samples = []
        for channel in range(64):
            value = (beats[channel // 4] >> (32 * (channel % 4))) & 0xFFFFFFFF
            samples.append((arith.wrap(value & 0xFFFF, 16), arith.wrap(value >> 16, 16)))
        detections.append(engine.Detection(samples, tag, threshold, source_limit, sweep))
    return detections[:limit], expected[:limit]


def write_vectors(words, lanes, detections):
    """Runs the model and writes what the testbench reads; returns the model's cycles."""
    for index, detection in enumerate(detections):
        detection.tag = 0x1000 + index
    machine = engine.Machine(words, lanes)
    machine.run(detections)

    snapshot = []
    configuration = []
    for detection in detections:
        for sample_i, sample_q in detection.samples:
            snapshot.append(((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF))
        configuration.append((detection.sweep_limit << 24) | (detection.limit << 16) | detection.threshold)
    write_hex("snapshot.hex", snapshot, 8)
    write_hex("configuration.hex", configuration, 8)

    result_words = []
    result_cycles = []
    for cycle, value in machine.results:
        start = max(load for load in machine.load_cycles if load <= cycle)
        result_words.append(value)
        result_cycles.append(cycle - start)
    if len(result_words) > RESULTS:
        raise SystemExit("more than %d result words" % RESULTS)
    write_hex("expected_word.hex", result_words, 16)
    write_hex("expected_cycle.hex", result_cycles, 8)
    write_hex("expected_count.hex", [len(result_words), len(detections)], 8)
    write_hex("expected_bank.hex", [word for bank in machine.banks for word in bank], 12)
    write_hex("expected_scalar.hex", machine.scalars, 12)
    return machine.detection_cycles(), result_words


def build(program, lanes):
    """The testbench binary with the schedule of one lane count."""
    words = rom_gen.build(program, lanes).words()
    with open(os.path.join(BUILD, "riftia_schedule_rom.sv"), "w") as handle:
        handle.write(rom_gen.render({lanes: words}, program))
    sources = [os.path.join(ROOT, path) for path in RTL]
    sources.append(os.path.join(BUILD, "riftia_schedule_rom.sv"))
    sources.append(os.path.join(ROOT, "tests", "unit", "tb_engine.sv"))
    folder = os.path.join(BUILD, "obj_%d" % lanes)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "tb_engine", "-GLANES=%d" % lanes,
               "--Mdir", folder, "-o", "tb_engine"] + sources
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return words, os.path.join(folder, "tb_engine")


def main():
    parser = argparse.ArgumentParser(description="engine RTL against the schedule model")
    parser.add_argument("--program", choices=("example", "esprit"), default="example")
    parser.add_argument("--lanes", type=int, nargs="*", default=[2])
    parser.add_argument("--cases", nargs="*", default=None, help="case files (default: all of tests/cases)")
    parser.add_argument("--detections", type=int, default=DETECTIONS)
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    if arguments.program == "example":
        runs = [("random", [engine.random_detection(seed) for seed in range(2)], None)]
    else:
        names = arguments.cases or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.txt")))
        runs = []
        for name in names:
            detections, case_words = read_cases(name, min(arguments.detections, DETECTIONS))
            runs.append((os.path.basename(name), detections, case_words))

    failures = 0
    for lanes in arguments.lanes:
        words, binary = build(arguments.program, lanes)
        for name, detections, case_words in runs:
            cycles, result_words = write_vectors(words, lanes, detections)
            if case_words is not None:
                flat = [word & ~(0xFFFF << 32) for group in case_words for word in group]
                mine = [word & ~(0xFFFF << 32) for word in result_words]
                if flat != mine:
                    print("lanes %d %s: model words differ from the case file" % (lanes, name))
                    failures += 1
            run = subprocess.run([binary], cwd=ROOT, capture_output=True, text=True)
            verdict = [line for line in run.stdout.splitlines() if line.startswith("ENGINE")]
            print("lanes %d %s: %s (model mean %d cycles)"
                  % (lanes, name, verdict[-1] if verdict else "no verdict", sum(cycles) // len(cycles)))
            if not verdict or not verdict[-1].startswith("ENGINE PASS"):
                failures += 1
                print(run.stdout[-3000:])
    print("%s: %d failure(s)" % ("ENGINE UNIT PASS" if failures == 0 else "ENGINE UNIT FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
