#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_control_vectors.py : group trace vectors of the lane control
# ----------------------------------------------------------------------------
"""Writes the sub-program starts and groups of the model trace for the bench."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model", "r2"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import group_trace_r2  # noqa: E402

# pass codes that the lane control expands so far
BUILT = {0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F,
         0x10, 0x11, 0x12, 0x13, 0x14, 0x18, 0x19, 0x1A, 0x1B}

# cycles after a skipped sub-program in which its stores may still hold a group
SHADOW = 24

MAX_LANES = 6

# field layout of the bench's group record, most significant first: (name, bits)
LAYOUT = [("code", 6), ("read", 16), ("read_address", 80), ("write", 16), ("write_address", 80),
          ("write_delay", 64), ("vr_read", 32 * MAX_LANES), ("vr_write", MAX_LANES),
          ("vr_write_word", 5 * MAX_LANES), ("vr_write_delay", 4 * MAX_LANES), ("scalar", 1),
          ("scalar_register", 5), ("scalar_write", 4), ("scalar_write_register", 20),
          ("scalar_write_delay", 16), ("exponent", 32), ("va_read", 1), ("va_read_entry", 4),
          ("va_write", 1), ("va_write_entry", 4)]


def pack_group(group):
    """The group's stores as the bench's packed record."""
    fields = {name: 0 for name, _ in LAYOUT}
    fields["code"] = group["code"]
    for bank, address in group["reads"]:
        fields["read"] |= 1 << bank
        fields["read_address"] |= address << (5 * bank)
    for bank, address, delay in group["writes"]:
        fields["write"] |= 1 << bank
        fields["write_address"] |= address << (5 * bank)
        fields["write_delay"] |= delay << (4 * bank)
    for lane, word in group["vr_reads"]:
        fields["vr_read"] |= 1 << (32 * lane + word)
    for lane, word, delay in group["vr_writes"]:
        fields["vr_write"] |= 1 << lane
        fields["vr_write_word"] |= word << (5 * lane)
        fields["vr_write_delay"] |= delay << (4 * lane)
    for register in group["scalars"]:
        fields["scalar"] = 1
        fields["scalar_register"] = register
    for index, (register, delay) in enumerate(sorted(group["scalar_writes"], key=lambda item: item[1])):
        fields["scalar_write"] |= 1 << index
        fields["scalar_write_register"] |= register << (5 * index)
        fields["scalar_write_delay"] |= delay << (4 * index)
    for register in group["exps"]:
        fields["exponent"] |= 1 << register
    for entry in group["va_reads"]:
        fields["va_read"] = 1
        fields["va_read_entry"] = entry
    for entry, delay in group["va_writes"]:
        if delay != 8:
            raise ValueError("tree write at delay %d" % delay)
        fields["va_write"] = 1
        fields["va_write_entry"] = entry
    value = 0
    for name, bits in LAYOUT:
        if fields[name] >> bits:
            raise ValueError("field %s overflows" % name)
        value = (value << bits) | fields[name]
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--detections", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    machine = group_trace_r2.trace(arguments.lanes, arguments.detections)
    subprograms = machine.subprograms
    groups = machine.groups

    # built sub-programs, and those that a skipped one may still hold
    built = []
    skipped_end = -1
    shadow = []
    for record in subprograms:
        own = groups[record["first_group"]:record["first_group"] + record["groups"]]
        whole = all(entry["code"] in BUILT for entry in record["passes"])
        built.append(whole)
        if not own:
            shadow.append(False)
            continue
        shadow.append(whole and own[0]["t"] <= skipped_end + SHADOW)
        if not whole:
            skipped_end = max(skipped_end, own[-1]["t"])

    width = sum(bits for _, bits in LAYOUT)
    with open(arguments.out, "w") as handle:
        handle.write("%d %d %d\n" % (arguments.lanes, len(subprograms), len(groups)))
        for index, record in enumerate(subprograms):
            own = groups[record["first_group"]:record["first_group"] + record["groups"]]
            first_t = own[0]["t"] if own else record["issue"] + 1
            codes = sorted({entry["code"] for entry in record["passes"]})
            handle.write("S %d %d %d %d %d %d %d %s %d %s %d %d %d %d\n" % (
                index, record["issue"], first_t, record["start"], int(built[index]), int(shadow[index]),
                record["sources"], " ".join(str(value) for value in record["signal"]),
                len(record["arguments"]), " ".join(str(value) for value in record["arguments"]),
                record["first_group"], record["groups"], len(codes), codes[0] if codes else 0))
            handle.write("X %s\n" % " ".join(str(value) for value in record["index"]))
        for index, group in enumerate(groups):
            lists = []
            for key in ("scalar_ready", "exponent_ready", "scalar_free", "va_free"):
                items = sorted((int(register), cycle) for register, cycle in group[key].items())
                lists.append("%d %s" % (len(items), " ".join("%d %d" % item for item in items)))
            reads = group["external_reads"]
            pipe = group["external_pipe"]
            handle.write("G %d %d %d %d %0*x\n" % (index, group["sub"], group["code"], group["t"],
                                                   (width + 3) // 4, pack_group(group)))
            handle.write("R %s %d %s %d %s\n" % (" ".join(lists), len(reads),
                                                 " ".join("%d %d" % tuple(item) for item in reads),
                                                 len(pipe), " ".join(str(cycle) for cycle in pipe)))
    print("lanes %d: %d sub-programs (%d built), %d groups, record %d bits"
          % (arguments.lanes, len(subprograms), sum(built), len(groups), width))


if __name__ == "__main__":
    main()
