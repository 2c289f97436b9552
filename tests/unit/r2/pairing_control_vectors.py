#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pairing_control_vectors.py : pairing pass vectors from the model trace
# ----------------------------------------------------------------------------
"""Writes the pairing passes of the cycle model for the pairing control bench.

Each pass keeps its word, the Psi words and scalar registers at its start, its
groups with their cycles and stores, and the Psi words and scalar registers
that it leaves.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith           # noqa: E402
import engine          # noqa: E402
import engine_r2       # noqa: E402
import group_trace_r2  # noqa: E402
import program_r2      # noqa: E402

PAIRING = {"pivot_entries", "similarity", "corner", "iteration_start", "row_pass", "iteration_end"}
CASES = ["workload.txt", "sources.txt", "zero.txt", "sweep_limit.txt"]
EMPTY = [("iteration_start", [0, 1, 0]), ("row_pass", [0, 0, 0]), ("iteration_end", [0, 1, 0]),
         ("iteration_end", [0, 0, 0])]

PSI_BANKS = range(8, 16)
PSI_WORDS = range(24, 32)
SCALARS   = 32

# group record, most significant first: (name, bits)
LAYOUT = [("read", 16), ("read_address", 80), ("write", 16), ("write_address", 80), ("write_delay", 64),
          ("scalar", 1), ("scalar_register", 5), ("scalar_write", 4), ("scalar_write_register", 20),
          ("scalar_write_delay", 16), ("exponent", 32), ("vr", 1), ("va", 1)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_cases(path):
    """Detections of a case file: header, 16 snapshot beats, result words."""
    with open(path) as handle:
        lines = [line.split() for line in handle.read().splitlines()[1:] if line.strip()]
    count = int(lines[0][0])
    position = 1
    detections = []
    for _ in range(count):
        header = lines[position]
        tag, threshold, source_limit = (int(header[k], 16) for k in range(3))
        beats = [int(line[0], 16) for line in lines[position + 1:position + 17]]
        position += 17 + int(header[3])
        samples = []
        for channel in range(64):
            value = (beats[channel // 4] >> (32 * (channel % 4))) & 0xFFFFFFFF
            samples.append((arith.wrap(value & 0xFFFF, 16), arith.wrap(value >> 16, 16)))
        detections.append(engine.Detection(samples, tag, threshold, source_limit, int(header[5])))
    return detections


# ----------------------------------------------------------------------------
# Machine that keeps the state around each pairing pass
# ----------------------------------------------------------------------------
class PairingTrace(group_trace_r2.TraceMachine):

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.pairing = []

    def psi(self):
        return [self.banks[bank][word] for bank in PSI_BANKS for word in PSI_WORDS]

    def record_pass(self, name, run, operands, word):
        """Runs one pairing pass and keeps its word, groups and state."""
        record = {"code": engine_r2.SUB_OPS[name][0], "operands": list(operands), "sources": self.sources,
                  "first_group": len(self.groups), "psi": self.psi(), "scalars": list(self.scalars)}
        run(self, operands, word)
        record["groups"] = self.groups[record["first_group"]:]
        record["psi_after"] = self.psi()
        record["scalars_after"] = list(self.scalars)
        self.pairing.append(record)

    def _vsub(self, issue, fields):
        """The model's vsub with each pairing pass recorded."""
        saved = dict(engine_r2.PASSES)

        def wrapped(name):
            return lambda machine, operands, word: machine.record_pass(name, saved[name], operands, word)

        try:
            for name in PAIRING:
                engine_r2.PASSES[name] = wrapped(name)
            return super()._vsub(issue, fields)
        finally:
            engine_r2.PASSES.update(saved)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def pack_group(group):
    fields = {name: 0 for name, _ in LAYOUT}
    for bank, address in group["reads"]:
        fields["read"] |= 1 << bank
        fields["read_address"] |= address << (5 * bank)
    for bank, address, delay in group["writes"]:
        fields["write"] |= 1 << bank
        fields["write_address"] |= address << (5 * bank)
        fields["write_delay"] |= delay << (4 * bank)
    for register in group["scalars"]:
        fields["scalar"] = 1
        fields["scalar_register"] = register
    if len(group["scalars"]) > 1:
        raise ValueError("two broadcast reads in one group")
    for index, (register, delay) in enumerate(sorted(group["scalar_writes"], key=lambda item: item[1])):
        fields["scalar_write"] |= 1 << index
        fields["scalar_write_register"] |= register << (5 * index)
        fields["scalar_write_delay"] |= delay << (4 * index)
    for register in group["exps"]:
        fields["exponent"] |= 1 << register
    fields["vr"] = int(bool(group["vr_reads"] or group["vr_writes"]))
    fields["va"] = int(bool(group["va_reads"] or group["va_writes"]))
    value = 0
    for name, bits in LAYOUT:
        if fields[name] >> bits:
            raise ValueError("field %s overflows" % name)
        value = (value << bits) | fields[name]
    return value


def words(values, bits=46):
    return " ".join("%0*x" % ((bits + 3) // 4, arith.to_unsigned(value, bits)) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--files", nargs="*", default=CASES)
    parser.add_argument("--detections", type=int, default=0, help="detections a file, 0 for all")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    passes = []
    for name in arguments.files:
        detections = read_cases(os.path.join(arguments.cases, name))
        if arguments.detections:
            detections = detections[:arguments.detections]
        # one machine a detection: the trace's search for other units' port use grows with the run
        found = 0
        for detection in detections:
            machine = PairingTrace(program_r2.build_program(arguments.lanes), arguments.lanes)
            machine.run([detection])
            passes += machine.pairing
            found += len(machine.pairing)
        print("%s: %d detections, %d pairing passes" % (name, len(detections), found))

    # words that the program does not issue and that have no group
    machine = PairingTrace(program_r2.build_program(arguments.lanes), arguments.lanes)
    machine.current_pass = (0, [], 0)
    for name, operands in EMPTY:
        machine.record_pass(name, engine_r2.PASSES[name], operands, {})
        if machine.pairing[-1]["groups"]:
            raise ValueError("%s %s has groups" % (name, operands))
    passes += machine.pairing
    print("directed: %d passes without a group" % len(EMPTY))

    width = sum(bits for _, bits in LAYOUT)
    groups = 0
    with open(arguments.out, "w") as handle:
        handle.write("%d %d\n" % (arguments.lanes, len(passes)))
        for record in passes:
            own = record["groups"]
            start = own[0]["t"] if own else 0
            written = sorted({register for group in own for register, _ in group["scalar_writes"]})
            a, b, c = record["operands"]
            handle.write("P %d %d %d %d %d %d\n" % (record["code"], a, b, c, record["sources"], len(own)))
            handle.write("B %s\n" % words(record["psi"]))
            handle.write("S %s\n" % words(record["scalars"][:SCALARS]))
            for group in own:
                handle.write("G %d %0*x\n" % (group["t"] - start, (width + 3) // 4, pack_group(group)))
            handle.write("A %s\n" % words(record["psi_after"]))
            handle.write("W %d %s\n" % (len(written), " ".join(
                "%d %s" % (register, words([record["scalars_after"][register]])) for register in written)))
            groups += len(own)
    codes = sorted({record["code"] for record in passes})
    print("lanes %d: %d pairing passes, %d groups, codes %s" % (
        arguments.lanes, len(passes), groups, " ".join("0x%02x" % code for code in codes)))


if __name__ == "__main__":
    main()
