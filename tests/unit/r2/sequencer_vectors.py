#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sequencer_vectors.py : cycle stimulus and expected issue of the sequencer
# ----------------------------------------------------------------------------
"""Cycle-by-cycle stimulus and expected values for the revision-2 sequencer bench.

Four runs of the cycle model are replayed back to back. The first is the
workload, cut by a reset in the middle of its second detection; the second
starts in the first cycle after that reset and holds a sweep-limit detection,
a normal one, one with N = 0 and one with N = 4. The third, after another
reset, holds detections a002 (N = 1) and a003 of the overlap case file, so
that the result words of a002 issue while the column bound unit runs the
bounds of a003's covariance. The fourth repeats the third with the hold of
every pass that returns VA entries lengthened, so that the hold alone delays
normalising instructions. Unit inputs are driven from
the issue trace: a condition outside the sequencer that held an instruction
in the model is held on its input while that instruction waits. The
return hold is driven in every cycle in which the model stands a pass that
returns VA entries in the lane control's pass state, and the column bound
unit's pending bits and bound writes in every cycle of the model's runs.

One line a cycle, hexadecimal fields in the order of FIELDS.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np     # noqa: E402

import budget_r2       # noqa: E402
import engine          # noqa: E402
import gen_cases_r2    # noqa: E402
import engine_r2       # noqa: E402
import issue_trace_r2  # noqa: E402
import program_r2      # noqa: E402

# ----------------------------------------------------------------------------
# Line format
# ----------------------------------------------------------------------------
FIELDS = [
    # inputs
    "reset", "queue_full", "lane_drained", "return_held", "covariance_done",
    "scalar_writes_pending",
    "scalar_reading", "lane_scalar_slots", "vr_busy", "bank_writes_pending", "exponent_reading",
    "exponent_write", "exponent_index", "rotation_count", "qr_done", "sweep_limit_hit", "qr_busy",
    "source_count", "source_index", "dmax_final", "bound_pending", "bank_read_busy",
    "exponent_port_next", "bound_exponent_write", "bound_exponent_index", "snapshot_available",
    "snapshot_loaded", "snapshot_tag",
    "config_threshold", "config_source_limit", "config_sweep_limit", "result_free",
    # expected
    "issue", "pc", "check_index", "index", "vsub", "vsub_index", "vsub_argument", "context",
    "tag", "threshold", "source_limit", "sweep_limit", "snapshot_load", "covariance_start",
    "result", "result_flags", "own_bounds",
]
IDLE = {"lane_drained": 1, "dmax_final": 1, "result_free": 8}
RESET_CYCLES = 3
LOADED = 18             # snapshot_loaded after the load starts
CUT = 3000              # reset this many cycles into the second workload detection
TAIL = 200              # cycles after the last word with nothing issued
OVERLAP_STREAM = 16     # random stream and first tag of the overlap case file
OVERLAP_TAG = 0xA000
OVERLAP_PICK = (2, 4)   # detections a002 and a003
STRETCH = 40            # cycles added to each VA return pass's hold in the fourth run


class StretchedHold(issue_trace_r2.TraceMachine):
    """Holds the normaliser and the VA read port for STRETCH cycles after each
    pass that returns VA entries, so that the hold alone delays instructions."""

    def pass_ended(self, taken, groups, name):
        super().pass_ended(taken, groups, name)
        if name in engine_r2.LANE_RETURN_PASSES:
            first, last = self.return_passes[-1]
            self.return_passes[-1] = (first, last + STRETCH)
            self.return_windows[-1] = (first, last + STRETCH)


def index_of(record, key, x_mask_bit):
    fields = record["fields"]
    x = record["index"][fields["x"]] if fields["x"] else 0
    return fields[key] + (x if fields["xmask"] & x_mask_bit else 0)


def segment(records, loads, detections, return_windows, bound_runs, stop=None):
    """Lines of one model run; model cycle m is line m + 1 of the segment."""
    last = max(record.get("issue", record["fetch"]) for record in records) + TAIL
    if stop is not None:
        last = stop
    lines = [dict(IDLE) for _ in range(last + 2)]

    def put(cycle, key, value):
        if 0 <= cycle + 1 < len(lines):
            lines[cycle + 1][key] = value

    def orbit(cycle, key, bit):
        if 0 <= cycle + 1 < len(lines):
            lines[cycle + 1][key] = lines[cycle + 1].get(key, 0) | (1 << bit)

    # loads, tags and configuration of each detection
    wcovs = [record for record in records if record["name"] == "wcov" and not record.get("end")]
    for cycle in range(-1, len(lines)):
        put(cycle, "snapshot_available", 1 if cycle <= loads[-1] else 0)
    for number, load in enumerate(loads):
        put(load + 1, "snapshot_load", 1)
        put(load + engine.LOAD_READY, "covariance_start", 1)
        put(load + LOADED, "snapshot_loaded", 1)
        put(load + LOADED, "snapshot_tag", detections[number].tag)
    start = 0
    for number, record in enumerate(wcovs):
        detection = detections[number]
        for cycle in range(start, record["issue"] + 1):
            put(cycle, "config_threshold", detection.threshold)
            put(cycle, "config_source_limit", detection.limit)
            put(cycle, "config_sweep_limit", detection.sweep_limit)
        start = record["issue"] + 1
        put(record["covariance_end"], "covariance_done", 1)

    # passes that return VA entries, in every cycle in which they stand in the pass state
    for taken, end in return_windows:
        for cycle in range(taken, end + 1):
            put(cycle, "return_held", 1)

    # column bound runs of xbnd and of the next detection's covariance
    written = {}
    for run in bound_runs:
        for column, write in run["writes"].items():
            if write in written:
                raise SystemExit("two bound writes in cycle %d" % write)
            written[write] = column
            for cycle in range(run["set"], write + 1):
                orbit(cycle, "bound_pending", column)
                if run["own"] and 0 <= cycle + 1 < len(lines):
                    lines[cycle + 1]["own_bounds"] = lines[cycle + 1].get("own_bounds", 0) + 1
            put(write, "bound_exponent_write", 1)
            put(write, "bound_exponent_index", 16 + column)
            if run["own"]:
                put(write - 1, "exponent_port_next", 1)

    # held values of the rotation unit
    qr_free = 0
    sources = 0
    signal = [0, 0, 0, 0]
    for record in records:
        if record.get("end"):
            break
        fetch = record["fetch"]
        issue = record["issue"]
        if "sources" in record:
            sources = record["sources"]
        if "signal" in record:
            signal = record["signal"]
        for cycle in range(fetch, issue + 1):
            put(cycle, "source_count", sources)
            put(cycle, "source_index", sum(value << (4 * slot) for slot, value in enumerate(signal)))
        if record["name"] == "br" and record["fields"]["cond"] == engine.BRANCH_QR_DONE:
            for cycle in range(fetch, issue + 1):
                put(cycle, "qr_done", int(record["qr_done"]))
        if record["name"] == "loop":
            for cycle in range(fetch, issue + 1):
                put(cycle, "rotation_count", record["count"] & 31)
        if "qr_free" in record:
            for cycle in range(issue + 1, record["qr_free"]):
                put(cycle, "qr_busy", 1)
        if record["name"] == "sqrsweep" and record["hit"]:
            for cycle in range(issue + 1, record["qr_free"] + 1):
                put(cycle, "sweep_limit_hit", 1)
        if record["name"] in ("sxew", "sxei"):
            put(issue + 1, "exponent_write", 1)
            put(issue + 1, "exponent_index", index_of(record, "dst", 4) % 32)

        # conditions outside the sequencer while the word waits
        wait = record["wait"]
        for cycle in range(fetch, issue + 1):
            for key in ("scalar_writes_pending", "scalar_reading", "vr_busy", "bank_writes_pending",
                        "exponent_reading"):
                for register, until in wait.get(key, {}).items():
                    if cycle < until:
                        orbit(cycle, key, int(register))
            for bank_cycle in wait.get("bank_read_busy", ()):
                if bank_cycle == cycle:
                    orbit(cycle, "bank_read_busy", record["fields"]["bank"])
            if cycle in wait.get("exponent_port_next", ()):
                put(cycle, "exponent_port_next", 1)
            slots = set(wait.get("lane_scalar_slots", ()))
            for distance in range(16):
                if cycle + distance in slots:
                    orbit(cycle, "lane_scalar_slots", distance)
            for taken, end, held in wait.get("lane_scalar_held", ()):
                if taken <= cycle <= end:
                    for distance in held:
                        orbit(cycle, "lane_scalar_slots", distance)
            if "dmax_final" in wait and cycle < wait["dmax_final"]:
                put(cycle, "dmax_final", 0)
            if "queue_full" in wait and cycle < wait["queue_full"]:
                put(cycle, "queue_full", 1)
            if "lane_drained" in wait and cycle < wait["lane_drained"]:
                put(cycle, "lane_drained", 0)

        # expected issue and what it leaves behind
        if stop is not None and issue >= stop:
            continue
        put(issue, "issue", 1)
        put(issue, "pc", record["pc"])
        put(issue + 1, "check_index", 1)
        put(issue + 1, "index", sum((value & 255) << (8 * slot) for slot, value in enumerate(record["index"][1:])))
        if record["name"] == "vsub":
            capture = record["capture"]
            put(issue, "vsub", 1)
            put(issue, "vsub_index", sum((value & 255) << (8 * slot) for slot, value in enumerate(capture["index"])))
            put(issue, "vsub_argument", sum(value << (6 * slot) for slot, value in enumerate(capture["arguments"])))
        if record["name"] == "wcov":
            context = record["context"]
            put(issue + 1, "context", 1)
            put(issue + 1, "tag", context["tag"])
            put(issue + 1, "threshold", context["threshold"])
            put(issue + 1, "source_limit", context["limit"])
            put(issue + 1, "sweep_limit", context["sweep_limit"])
        if record["name"] == "result":
            word = record["word"]
            put(issue, "result", 1)
            put(issue, "result_flags", (((word >> 32) & 0xFFFF) << 2) | (((word >> 55) & 1) << 1)
                | ((word >> 54) & 1))
    return lines


def main():
    parser = argparse.ArgumentParser(description="sequencer bench stimulus")
    parser.add_argument("output")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--break-index", action="store_true", help="plant a wrong expected index (bench must fail)")
    arguments = parser.parse_args()

    workload = budget_r2.workload(3, 1)
    first, first_records = issue_trace_r2.trace(workload, arguments.lanes)
    directed = issue_trace_r2.directed_detections()
    second, second_records = issue_trace_r2.trace(directed, arguments.lanes)
    cut = first.start_cycles[1] + CUT
    overlap = gen_cases_r2.overlap(np.random.default_rng([1, OVERLAP_STREAM]))
    tags = [OVERLAP_TAG + index for index in range(len(overlap))]
    pair = gen_cases_r2.model_detections(overlap, tags)[slice(*OVERLAP_PICK)]
    third, third_records = issue_trace_r2.trace(pair, arguments.lanes)
    fourth = StretchedHold(program_r2.build_program(arguments.lanes), arguments.lanes)
    fourth.run(pair)
    fourth_records = fourth.records
    moved = sum(1 for before, after in zip(third_records, fourth_records)
                if before.get("issue") != after.get("issue"))

    # the input queue offers a snapshot during each reset and in the first cycle after it
    resetting = dict(IDLE, reset=1, snapshot_available=1)
    lines = [dict(resetting) for _ in range(RESET_CYCLES)]
    lines += segment(first_records, first.load_cycles, workload, first.return_windows, first.bound_runs, stop=cut)
    lines += [dict(resetting) for _ in range(RESET_CYCLES)]
    lines += segment(second_records, second.load_cycles, directed, second.return_windows, second.bound_runs)
    lines += [dict(resetting) for _ in range(RESET_CYCLES)]
    lines += segment(third_records, third.load_cycles, pair, third.return_windows, third.bound_runs)
    lines += [dict(resetting) for _ in range(RESET_CYCLES)]
    lines += segment(fourth_records, fourth.load_cycles, pair, fourth.return_windows, fourth.bound_runs)

    if arguments.break_index:
        for line in lines:
            if line.get("check_index") and line.get("index"):
                line["index"] ^= 1
                break

    with open(arguments.output, "w") as handle:
        handle.write("%d\n" % len(lines))
        for line in lines:
            handle.write(" ".join("%x" % line.get(key, 0) for key in FIELDS) + "\n")
    issued = sum(1 for line in lines if line.get("issue"))
    held = sum(1 for line in lines if line.get("return_held") and not line.get("reset"))
    print("%d cycles, %d words expected to issue, %d cycles held by VA return passes, cut at model cycle %d, "
          "%d words moved by the stretched holds" % (len(lines), issued, held, cut, moved))


if __name__ == "__main__":
    main()
