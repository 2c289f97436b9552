#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# group_trace_r2.py : micro-operation group trace of the cycle model
# ----------------------------------------------------------------------------
"""Records every micro-operation group of the revision-2 cycle model.

Each sub-program start keeps its issue cycle, start word, captured index
registers and arguments; each group keeps its pass, cycle, stores and the
readiness that other units give it (scalar and exponent registers, VA
entries, bank read ports and the scalar write port), so that a bench can
replay the starts and drive those inputs.
"""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import budget_r2   # noqa: E402
import engine      # noqa: E402
import engine_r2   # noqa: E402
import program_r2  # noqa: E402


# ----------------------------------------------------------------------------
# Recording machine
# ----------------------------------------------------------------------------
class TraceMachine(engine_r2.MachineR2):

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.subprograms = []
        self.groups = []
        self.lane_reads = set()
        self.lane_pipe = set()
        self.current_pass = None
        self.detection = -1

    def _wcov(self, issue):
        issue = super()._wcov(issue)
        self.detection += 1
        return issue

    def _vsub(self, issue, fields):
        """As the model's vsub, with the pass of each word recorded."""
        if len(self.sub_starts) >= engine_r2.SUB_QUEUE:
            issue = max(issue, self.sub_starts[-engine_r2.SUB_QUEUE] + 1)
        record = {"detection": self.detection, "issue": issue, "start": fields["start"],
                  "arguments": [fields["a0"], fields["a1"], fields["a2"]],
                  "index": [engine.arith.wrap(value, 8) & 0xFF for value in self.index[1:8]],
                  "lane_free": self.lane_free, "first_group": len(self.groups), "passes": []}
        self.subprograms.append(record)
        self.cursor = max(issue + 1, self.lane_free)
        self.prior_land = list(self.bank_land)
        self.sub_written = {}
        self.sub_first = None
        captured = list(self.index) + [fields["a0"], fields["a1"], fields["a2"]]
        address = fields["start"]
        while True:
            name, word = engine_r2.decode_sub(self.sub_words[address], address)
            if name == "covariance":
                raise ValueError("vsub starts the covariance at word %d" % address)
            operands = [captured[word[key + "sel"]] + word[key + "imm"] for key in "abc"]
            self.current_pass = (word["op"], operands, address)
            record["passes"].append({"code": word["op"], "name": name, "operands": operands,
                                     "address": address, "first_group": len(self.groups)})
            taken = self.fetch_word(issue)
            groups = self.group_count
            engine_r2.PASSES[name](self, operands, word)
            self.pass_ended(taken, groups, name)
            if word["end"]:
                break
            address += 1
        record["groups"] = len(self.groups) - record["first_group"]
        record["sources"] = self.sources
        record["signal"] = list(self.signal)
        self.sub_starts.append(self.sub_first if self.sub_first is not None else self.cursor)
        return issue

    def group(self, reads=(), writes=(), vr_reads=(), vr_writes=(), scalars=(), scalar_writes=(),
              exps=(), va_reads=(), va_writes=(), kind="lane"):
        if self.current_pass is None:
            return super().group(reads, writes, vr_reads, vr_writes, scalars, scalar_writes, exps,
                                 va_reads, va_writes, kind)
        cursor = self.cursor
        scalar_ready = {register: self.scalar_ready[register] for register in scalars}
        exponent_ready = {register: self.exp_ready[register] for register in exps}
        scalar_free = {register: max(self.scalar_last_read[register] - delay + 2,
                                     self.scalar_ready[register] - delay)
                       for register, delay in scalar_writes}
        va_free = {entry: self.va_last_read[entry] - delay + 1 for entry, delay in va_writes}
        t = super().group(reads, writes, vr_reads, vr_writes, scalars, scalar_writes, exps,
                          va_reads, va_writes, kind)
        for _, delay in scalar_writes:
            self.lane_pipe.add(t + delay - 1)
        window = range(cursor - 4, t + 1)
        external_reads = sorted((cycle, bank) for (cycle, bank) in self.ports.reads
                                if cycle in window and (cycle, bank) not in self.lane_reads
                                and cycle != t)
        external_pipe = sorted(cycle for cycle in self.pipe_writes
                               if cursor - 4 <= cycle <= t + 24 and cycle not in self.lane_pipe)
        for bank, _ in reads:
            self.lane_reads.add((t, bank))
        code, operands, address = self.current_pass
        self.groups.append({
            "sub": len(self.subprograms) - 1, "code": code, "address": address, "t": t, "cursor": cursor,
            "reads": [list(item) for item in reads], "writes": [list(item) for item in writes],
            "vr_reads": [list(item) for item in vr_reads], "vr_writes": [list(item) for item in vr_writes],
            "scalars": list(scalars), "scalar_writes": [list(item) for item in scalar_writes],
            "exps": sorted(set(exps)), "va_reads": list(va_reads), "va_writes": [list(item) for item in va_writes],
            "scalar_ready": scalar_ready, "exponent_ready": exponent_ready, "scalar_free": scalar_free,
            "va_free": va_free, "external_reads": external_reads, "external_pipe": external_pipe,
        })
        return t


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def trace(lanes, detections=2, seed=1):
    """Trace of the budget workload's first detections at one lane count."""
    program = program_r2.build_program(lanes)
    machine = TraceMachine(program, lanes)
    machine.run(budget_r2.workload(detections, seed))
    return machine


def main():
    parser = argparse.ArgumentParser(description="micro-operation group trace of the cycle model")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--detections", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON file")
    arguments = parser.parse_args()
    machine = trace(arguments.lanes, arguments.detections, arguments.seed)
    with open(arguments.out, "w") as handle:
        json.dump({"lanes": arguments.lanes, "subprograms": machine.subprograms, "groups": machine.groups},
                  handle)
    print("%d sub-programs, %d groups" % (len(machine.subprograms), len(machine.groups)))


if __name__ == "__main__":
    main()
