#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pairing_held_vectors.py : pairing passes reordered so that each is held
# ----------------------------------------------------------------------------
"""Reorders the passes of a pairing control vector file.

usage: pairing_held_vectors.py INPUT OUTPUT

The pairing control bench holds the first group of every pass at an odd place
for two cycles, with fresh low in the second. Each pass of the input is written
at odd places, once after the next pass of the trace of each other code, so that
every pass starts from the state that each other kind of pass has left. Each pass
carries its own bank and scalar state, so any order is a valid trace.
"""

import sys


def read_passes(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split()
    passes = []
    for line in lines[1:]:
        if line.startswith("P "):
            passes.append([line])
        elif passes:
            passes[-1].append(line)
    if len(passes) != int(header[1]):
        raise ValueError("%s: %d passes, header gives %s" % (path, len(passes), header[1]))
    return header[0], passes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    lanes, passes = read_passes(sys.argv[1])
    codes = [block[0].split()[1] for block in passes]
    if len(set(codes)) < 2:
        raise ValueError("the trace holds one pass code only")

    order = []
    for index, code in enumerate(codes):
        for other in sorted(set(codes) - {code}):
            before = (index + 1) % len(passes)
            while codes[before] != other:
                before = (before + 1) % len(passes)
            order += [passes[before], passes[index]]

    with open(sys.argv[2], "w") as handle:
        handle.write("%s %d\n" % (lanes, len(order)))
        for block in order:
            handle.write("\n".join(block) + "\n")
    print("%d passes, each held after a pass of each other code: %d in all" % (len(passes), len(order)))


if __name__ == "__main__":
    main()
