#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# issue_trace_r2.py : issue trace of the revision-2 main program
# ----------------------------------------------------------------------------
"""Runs the revision-2 cycle model and records every executed main-table word.

Each record holds the word's address, name and fields, the cycle from which
the sequencer holds it (fetch), its issue cycle, the index registers after
it, the captures of vsub and wcov, and the conditions outside the sequencer
that held it, as cycles in which those conditions clear. The sequencer bench
drives its unit inputs from these records.

The run loop repeats MachineR2.run with the recording added; main() checks
that the loop gives the same detection starts and result words as the model.
"""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith       # noqa: E402
import budget_r2   # noqa: E402
import engine      # noqa: E402
import engine_r2   # noqa: E402
import program_r2  # noqa: E402


class TraceMachine(engine_r2.MachineR2):
    """MachineR2 that keeps the lane-side and bound-unit timing apart from the
    scalar pipe's own, and records one entry per executed word."""

    def __init__(self, program, lanes, givens_loop=engine.GIVENS_LOOP):
        super().__init__(program, lanes, givens_loop=givens_loop)
        self.lane_scalar_ready = [0] * engine.SCALARS
        self.lane_scalar_read = [-1] * engine.SCALARS
        self.lane_pipe_writes = set()
        self.bound_exponent_writes = set()
        self.bound_ready = 0
        self.bound_runs = []
        self.own_reads = set()
        self.records = []
        self.sweeps = []
        self.return_windows = []

    # lane groups: scalar writes, broadcast reads and write-port cycles
    def group(self, reads=(), writes=(), vr_reads=(), vr_writes=(), scalars=(), scalar_writes=(),
              exps=(), va_reads=(), va_writes=(), kind="lane"):
        t = super().group(reads, writes, vr_reads, vr_writes, scalars, scalar_writes, exps,
                          va_reads, va_writes, kind)
        for register in scalars:
            self.lane_scalar_read[register] = max(self.lane_scalar_read[register], t)
        for register, delay in scalar_writes:
            self.lane_scalar_ready[register] = t + delay
            self.lane_pipe_writes.add(t + delay - 1)
        return t

    def pass_ended(self, taken, groups, name):
        super().pass_ended(taken, groups, name)
        if name in engine_r2.LANE_RETURN_PASSES:
            self.return_windows.append(self.return_passes[-1])

    def _xbnd(self, issue, fields):
        before = set(self.exponent_writes)
        result = super()._xbnd(issue, fields)
        written = sorted(self.exponent_writes - before)
        self.bound_exponent_writes |= set(written)
        if written:
            self.bound_ready = max(self.bound_ready, written[-1] + 1)
        first = self._x(fields["x"]) + fields["first"]
        self.bound_runs.append({"own": True, "set": issue + 1,
                                "writes": dict(zip(range(first, 16), written))})
        return result

    def _sweep(self):
        before = self.context["sweep"]
        super()._sweep()
        self.sweeps.append(self.context["sweep"] and not before)

    # ------------------------------------------------------------------------
    # Conditions outside the sequencer, as the instruction sees them
    # ------------------------------------------------------------------------
    def _outside(self, name, fields):
        """{input: clear cycle or cycle list} for the instruction in the IR."""
        wait = {}
        if name in engine_r2.R2_LATENCY or name in engine.QR_OPS or name == "angle":
            f = dict({key: 0 for key in engine.SCALAR_FIELDS}, **fields)
            x = self._x(f["x"])
            mask = f["xmask"]
            d = f["dst"] + (x if mask & 4 else 0)
            a = f["a"] + (x if mask & 2 and name != "sld" else 0)
            b = f["b"] + (x if mask & 1 else 0)
            latency = engine_r2.R2_LATENCY.get(name, 1)
            pending = {}
            if name in engine_r2.R2_READS_A or name == "angle":
                pending[a] = self.lane_scalar_ready[a]
            if name in engine.SCALAR_READS_B:
                pending[b] = max(pending.get(b, 0), self.lane_scalar_ready[b])
            if name in engine_r2.R2_WRITES:
                pending[d] = max(pending.get(d, 0), self.lane_scalar_ready[d])
                wait["scalar_reading"] = {d % 32: self.lane_scalar_read[d] - latency + 2}
                wait["latency"] = latency
            if name == "strld":
                for index in range(32):
                    pending[index] = self.lane_scalar_ready[index]
            wait["scalar_writes_pending"] = {key % 32: value for key, value in pending.items()}
            if name == "sva":
                wait["vr_busy"] = {a % 16: self.va_ready[a % 16]}
            if name == "sdmax":
                wait["dmax_final"] = self.dmax_final + 1
            if name == "sld":
                bank = f["bank"]
                wait["bank_writes_pending"] = {bank: self.bank_land[bank] + 1}
                wait["bank_read_busy"] = sorted(cycle for cycle, port in self.ports.reads
                                                if port == bank and (cycle, bank) not in self.own_reads
                                                and cycle >= self.fetch)
            if name in ("sxew", "sxei"):
                wait["exponent_reading"] = {d % 32: self.exp_last_read[d % 32]}
                wait["exponent_port_next"] = sorted(cycle - 1 for cycle in self.bound_exponent_writes
                                                    if cycle > self.fetch)
            wait["lane_scalar_slots"] = sorted(cycle for cycle in self.lane_pipe_writes
                                               if cycle >= self.fetch)
            # slots that a lane pass holds in every cycle in which it stands in the pass state
            wait["lane_scalar_held"] = sorted([taken, end, sorted(slots)] for taken, end, slots in self.scalar_passes
                                              if end >= self.fetch)
        elif name == "vsub":
            if len(self.sub_starts) >= engine_r2.SUB_QUEUE:
                wait["queue_full"] = self.sub_starts[-engine_r2.SUB_QUEUE] + 1
        elif name == "vrot":
            wait["queue_full"] = self.lane_queue_free
            wait["bound_pending"] = self.bound_ready
        elif name == "result":
            wait["lane_drained"] = self.lane_drained
            wait["bound_pending"] = self.bound_ready
        return wait

    # ------------------------------------------------------------------------
    # Run (MachineR2.run with the records added)
    # ------------------------------------------------------------------------
    def run(self, detections, limit_instructions=10_000_000):
        pending = list(detections)
        self.pending = pending
        self.load_cycles = []
        self.done_cycles = []
        pc = 0
        stack = []
        executed = 0
        while True:
            executed += 1
            if executed > limit_instructions:
                raise RuntimeError("instruction limit reached")
            name, fields = engine_r2.decode(self.words[pc], pc)
            for phase in self.marks.get(pc, ()):
                self.phase_marks.append((phase, self.fetch))
            self.executed[name] += 1
            issue = self.fetch
            record = {"pc": pc, "name": name, "fields": fields, "fetch": self.fetch}
            if name == "wcov" and not pending and self.covariance is None:
                record["end"] = True
                self.records.append(record)
                break
            record["wait"] = self._outside(name, fields)
            next_pc = pc + 1
            taken = False
            if name == "nop":
                pass
            elif name == "jmp":
                next_pc = fields["target"]
                taken = True
            elif name == "br":
                issue, condition = self._branch(issue, fields)
                record["condition"] = bool(condition)
                record["qr_done"] = bool(self.qr["done"])
                record["sources"] = self.sources
                if condition:
                    next_pc = fields["target"]
                    taken = True
            elif name == "loop":
                issue, count = self._loop_count(issue, fields)
                record["count"] = count
                if count == 0:
                    next_pc = fields["last"] + 1
                    taken = True
                else:
                    stack.append([pc + 1, fields["last"], count])
                    if len(stack) > engine.LOOP_DEPTH:
                        raise RuntimeError("loop stack overflow")
            elif name == "setx":
                issue = self._setx(issue, fields)
                record["sources"] = self.sources
                record["signal"] = list(self.signal)
            elif name == "addx":
                self.index[fields["reg"]] = arith.wrap(self.index[fields["reg"]] + fields["imm"], 8)
            elif name == "waitrq":
                pass
            elif name == "done":
                self.done_cycles.append(issue)
                next_pc = 0
                taken = True
            elif name == "wcov":
                self._covariance_word(fields)
                posted = self.covariance is not None
                if not posted:
                    record["load"] = issue
                issue = self._wcov(issue)
                record["covariance_end"] = self.covariance_cycles and self._last_end
                record["posted"] = posted
                record["context"] = {key: (int(value) if isinstance(value, bool) else value)
                                     for key, value in self.context.items()}
            elif name == "lcov":
                self._covariance_word(fields)
                if self.pending and self.covariance is None:
                    record["load"] = issue
                issue = self._lcov(issue)
            elif name == "vsub":
                record["capture"] = {"index": list(self.index[1:]),
                                     "arguments": [fields["a0"], fields["a1"], fields["a2"]]}
                issue = self._vsub(issue, fields)
            elif name == "xbnd":
                issue = self._xbnd(issue, fields)
            elif name == "vrot":
                record["givens"] = self.givens_word
                record["position"] = self.givens_row
                issue = self._vrot(issue, fields)
            elif name == "angle":
                issue = self._angle(issue, fields)
            elif name == "result":
                issue = self._result(issue, fields)
                record["word"] = self.results[-1][1]
            elif name in engine.QR_OPS:
                issue = self._scalar(issue, name, fields)
                if name == "sqrsweep":
                    record["hit"] = self.sweeps[-1]
                    record["qr_done"] = bool(self.qr["done"])
            else:
                issue = self._scalar1(issue, name, fields)
                if name == "sld":
                    self.own_reads.add((issue, fields["bank"]))
            if name in engine.QR_OPS or name in ("srsqrt", "srecip"):
                record["qr_free"] = self.qr_free
            self.fetch = max(issue + 1, self.hold_until)
            if not taken:
                while stack and pc == stack[-1][1]:
                    stack[-1][2] -= 1
                    if stack[-1][2] > 0:
                        next_pc = stack[-1][0]
                        taken = True
                        break
                    stack.pop()
            if taken:
                self.fetch += 1
            record.update({"issue": issue, "taken": taken, "next": next_pc,
                           "index": list(self.index)})
            self.records.append(record)
            pc = next_pc
        self.phase_marks.append(("end", self.fetch))
        return self.start_cycles

    def _finish_covariance(self):
        if self.covariance["end"] is not None:
            return super()._finish_covariance()
        ports = self.ports
        bank_writes = []
        bound_reads = []
        plain_write = ports.write
        plain_read = ports.read

        def write(cycle, bank, who="current"):
            if who == "next":
                bank_writes.append(cycle)
            plain_write(cycle, bank, who)

        def read(cycle, bank, who="current"):
            if who == "next":
                bound_reads.append(cycle)
            plain_read(cycle, bank, who)

        ports.write = write
        ports.read = read
        try:
            end = super()._finish_covariance()
        finally:
            del ports.write
            del ports.read
        # the covariance's first diagonal write sets every column pending
        written = [cycle + engine_r2.BOUND_LATENCY - 1 for cycle in bound_reads]
        self.bound_runs.append({"own": False, "set": min(bank_writes) + 1,
                                "writes": dict(enumerate(written))})
        self._last_end = end
        return end


def trace(detections, lanes=2, givens_loop=engine.GIVENS_LOOP):
    """(machine, records) of a run over engine.Detection objects."""
    machine = TraceMachine(program_r2.build_program(lanes), lanes, givens_loop=givens_loop)
    machine.run(detections)
    return machine, machine.records


def directed_detections():
    """Sweep-limit detection then a normal one, then N = 0 beside N = 4."""
    runs = budget_r2.workload(4, 7)
    sweep = engine.Detection(runs[0].samples, 0x51, sweep_limit=1)
    normal = engine.Detection(runs[1].samples, 0x52)
    empty = engine.Detection(runs[2].samples, 0x53, limit=0)
    full = engine.Detection(runs[3].samples, 0x54, threshold=0, limit=4)
    return [sweep, normal, empty, full]


def main():
    parser = argparse.ArgumentParser(description="issue trace of the revision-2 main program")
    parser.add_argument("output", help="JSON file of the records")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--detections", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--directed", action="store_true", help="the directed detections instead")
    arguments = parser.parse_args()

    runs = directed_detections() if arguments.directed else budget_r2.workload(arguments.detections,
                                                                               arguments.seed)
    machine, records = trace(runs, arguments.lanes)
    reference, grouped = program_r2.run(runs, arguments.lanes)
    if machine.start_cycles != reference.start_cycles or machine.results != reference.results:
        raise SystemExit("trace run differs from the model run")
    with open(arguments.output, "w") as handle:
        json.dump({"lanes": arguments.lanes, "records": records, "starts": machine.start_cycles,
                   "loads": machine.load_cycles, "results": machine.results}, handle)
    print("%d words executed, detection starts %s" % (len(records), machine.start_cycles))


if __name__ == "__main__":
    main()
