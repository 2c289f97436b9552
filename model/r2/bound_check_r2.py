#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bound_check_r2.py : column bound unit rules against the cycle model
# ----------------------------------------------------------------------------
"""Checks the rules of the column bound unit against the cycle model.

The unit starts an xbnd run in the cycle after the last write of the
new-diagonal pass before it and reads one column a cycle without other
waits, and holds DMAX and DFIN from the lane writes. The workload is run
twice at each lane count: once by the model as it stands, with the checks
below, and once with the xbnd rule of the unit in place of the model's.
Both runs must give the same cycles and result words.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith       # noqa: E402
import arith_r2    # noqa: E402
import budget_r2   # noqa: E402
import engine      # noqa: E402
import engine_r2   # noqa: E402
import program_r2  # noqa: E402

XE_COLUMN = engine_r2.XE_COLUMN


# ----------------------------------------------------------------------------
# Instrumented model
# ----------------------------------------------------------------------------
class Recorder:
    """Findings of one run; every list must stay empty for a pass."""

    def __init__(self):
        self.faults = []
        self.runs = 0
        self.diagonal_passes = 0
        self.tie_orders = 0
        self.bound_reads = set()
        self.scalar_loads = set()
        self.covariance_writes = set()


def instrumented(lanes, recorder, unit_rules):
    """A MachineR2 that records the bound unit's events; with unit_rules the
    xbnd runs follow the unit's rule instead of the model's."""

    class Machine(engine_r2.MachineR2):

        def __init__(self, *arguments, **keywords):
            super().__init__(*arguments, **keywords)
            self.passes_since_run = 0
            self.in_covariance_bounds = False

        def _xbnd(self, issue, fields):
            recorder.runs += 1
            first = self._x(fields["x"]) + fields["first"]
            if self.passes_since_run != 1:
                recorder.faults.append("xbnd at %d follows %d diagonal passes" % (issue, self.passes_since_run))
            self.passes_since_run = 0
            start = max(issue + 1, self.dmax_final + 1)
            if unit_rules:
                reads = self._unit_run(first, start)
            else:
                before = set(self.ports.reads)
                super()._xbnd(issue, fields)
                reads = sorted(cycle for cycle, bank in set(self.ports.reads) - before)
                expected = [start + index for index in range(16 - first)] if first < 16 else []
                if reads != expected:
                    recorder.faults.append("xbnd at %d: reads %s, unit reads %s" % (issue, reads, expected))
            recorder.bound_reads.update(reads)
            return issue

        def _unit_run(self, first, start):
            """The unit's rule: one read a cycle from start, write in t + 5."""
            reads = []
            for index, column in enumerate(range(first, 16)):
                t = start + index
                bank, address = engine.matrix_location(column, column)
                register = XE_COLUMN + column
                self.ports.read(t, bank)
                self.exponents[register] = arith.exponent_bound(self.dmax, self.banks[bank][address])
                self.exp_ready[register] = t + engine_r2.BOUND_LATENCY
                self.exponent_writes.add(t + engine_r2.BOUND_LATENCY - 1)
                self.exponent_ready = max(self.exponent_ready, t + engine_r2.BOUND_LATENCY)
                reads.append(t)
            return reads

        def _scalar1(self, issue, name, fields):
            when = super()._scalar1(issue, name, fields)
            if name == "sld":
                recorder.scalar_loads.add(when)
            return when

        def _finish_covariance(self):
            state = self.covariance
            known = state["end"] is not None
            before = set(self.ports.reads)
            end = super()._finish_covariance()
            if not known:
                reads = sorted(cycle for cycle, bank in set(self.ports.reads) - before)
                recorder.bound_reads.update(reads)
                for cycle in reads:
                    recorder.covariance_writes.add(cycle + engine_r2.BOUND_LATENCY - 1)
                if reads != [reads[0] + index for index in range(16)] or reads[0] != self.dmax_final + 1:
                    recorder.faults.append("covariance bound reads %s after diagonal %d" % (reads, self.dmax_final))
            return end

        def _wcov(self, issue):
            issue = super()._wcov(issue)
            self.passes_since_run = 0
            return issue

    return Machine


def wrap_passes(recorder, unit_rules):
    """New-diagonal passes with the unit's checks."""
    passes = dict(engine_r2.PASSES)
    new_diagonal = passes["new_diagonal"]

    def checked_diagonal(m, o, w):
        recorder.diagonal_passes += 1
        m.passes_since_run += 1
        k = o[0]
        start = m.dfin
        new_diagonal(m, o, w)
        maximum = start
        for column in range(k + 1, 16):
            word = engine_r2.bank_word(m, column, column)
            if arith_r2.exact_greater(word, maximum):
                maximum = word
        if maximum != m.dmax:
            recorder.tie_orders += 1

    passes["new_diagonal"] = checked_diagonal
    return passes


def run(lanes, detections, unit_rules):
    recorder = Recorder()
    machine_class = instrumented(lanes, recorder, unit_rules)
    saved = engine_r2.PASSES
    engine_r2.PASSES = wrap_passes(recorder, unit_rules)
    try:
        machine = machine_class(program_r2.build_program(lanes), lanes, givens_loop=budget_r2.GIVENS_LOOP)
        machine.run(detections)
    finally:
        engine_r2.PASSES = saved
    return machine, recorder


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--detections", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="*", default=list(budget_r2.LANE_COUNTS))
    arguments = parser.parse_args()

    detections = budget_r2.workload(arguments.detections, arguments.seed)
    failures = []
    print("%-6s %-8s %-8s %-8s %-8s %-6s %-9s %-10s %s" % (
        "lanes", "mean", "worst", "unit", "unit", "runs", "tie order", "sld meets", "exponent"))
    print("%-6s %-8s %-8s %-8s %-8s %-6s %-9s %-10s %s" % (
        "", "model", "model", "mean", "worst", "", "differs", "bound read", "port meets"))
    for lanes in arguments.lanes:
        model, found = run(lanes, detections, False)
        unit, unit_found = run(lanes, detections, True)
        cycles = model.detection_cycles()[1:]
        unit_cycles = unit.detection_cycles()[1:]
        mean = sum(cycles) / len(cycles)
        unit_mean = sum(unit_cycles) / len(unit_cycles)
        shared = len(found.bound_reads & found.scalar_loads)
        exponent_port = len(found.covariance_writes & model.exponent_writes)
        print("%-6d %-8.0f %-8d %-8.0f %-8d %-6d %-9d %-10d %d" % (
            lanes, mean, max(cycles), unit_mean, max(unit_cycles), found.runs,
            found.tie_orders, shared, exponent_port))
        failures += ["L=%d model: %s" % (lanes, fault) for fault in found.faults]
        failures += ["L=%d unit rules: %s" % (lanes, fault) for fault in unit_found.faults]
        if model.detection_cycles() != unit.detection_cycles():
            failures.append("L=%d: unit rules change the cycles a detection" % lanes)
        if model.results != unit.results:
            failures.append("L=%d: unit rules change the result words" % lanes)
        if found.runs == 0:
            failures.append("L=%d: no xbnd run seen" % lanes)
        if shared:
            failures.append("L=%d: %d cycles in which a scalar load and a bound read share the read port"
                            % (lanes, shared))
    print()
    for failure in failures[:40]:
        print("FAIL", failure)
    print("RESULT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
