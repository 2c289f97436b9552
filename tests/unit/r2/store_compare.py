#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# store_compare.py : compare of two store write traces
# ----------------------------------------------------------------------------
"""Compares two store write traces, store by store.

usage: store_compare.py EXPECTED ACTUAL [--offset N] [--values-only] [--limit N]

Both traces are aligned by their first events (or by --offset, the cycle of
ACTUAL minus that of EXPECTED). Each store (BANK b a, VR l w, S r, XE r,
VA e, and the result words as one store) is checked as a sequence of values
in order. The first value mismatch of a store is given with both cycles, a
store that takes more or fewer values is given with its first extra value,
and values that match but land in other cycles are counted as timing slips,
the first of each store given. The exit status is 0 only when every store
has the same values at the same aligned cycles (with --values-only, the
same values), and 1 otherwise, also for a line that does not parse or a
trace out of cycle order.
"""

import argparse
import collections
import re
import sys

HEX = r"[0-9a-fA-F]+"
FORMATS = {
    "BANK":   (re.compile(r"^(-?\d+) BANK (\d+) (\d+) (%s)$" % HEX), 2),
    "VR":     (re.compile(r"^(-?\d+) VR (\d+) (\d+) (%s)$" % HEX), 2),
    "S":      (re.compile(r"^(-?\d+) S (\d+) (%s)$" % HEX), 1),
    "XE":     (re.compile(r"^(-?\d+) XE (\d+) (-?\d+)$"), 1),
    "VA":     (re.compile(r"^(-?\d+) VA (\d+) (%s) (%s) (-?\d+)$" % (HEX, HEX)), 1),
    "RESULT": (re.compile(r"^(-?\d+) RESULT (%s)$" % HEX), 0),
}
LIMITS = {"BANK": (16, 32), "VR": (6, 24), "S": (32,), "XE": (32,), "VA": (16,)}
HEX_DIGITS = {"BANK": 12, "VR": 12, "S": 12, "VA": 12, "RESULT": 16}


class TraceFormatError(ValueError):
    pass


def read_trace(path):
    """{store: [(cycle, value, line number)]} and the first cycle of the trace."""
    stores = collections.defaultdict(list)
    first = None
    last = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            fields = line.split()
            if len(fields) < 2 or fields[1] not in FORMATS:
                raise TraceFormatError("%s:%d: no store line: %r" % (path, number, line))
            kind = fields[1]
            pattern, keys = FORMATS[kind]
            match = pattern.match(line)
            if not match:
                raise TraceFormatError("%s:%d: malformed %s line: %r" % (path, number, kind, line))
            groups = match.groups()
            cycle = int(groups[0])
            key = tuple(int(value) for value in groups[1:1 + keys])
            value = tuple(value.lower() for value in groups[1 + keys:])
            for index, limit in enumerate(LIMITS.get(kind, ())):
                if not 0 <= key[index] < limit:
                    raise TraceFormatError("%s:%d: %s index %d out of range" % (path, number, kind, key[index]))
            words = value[:2] if kind == "VA" else value if kind in HEX_DIGITS else ()
            if any(len(word) != HEX_DIGITS[kind] for word in words):
                raise TraceFormatError("%s:%d: %s word of the wrong width" % (path, number, kind))
            if last is not None and cycle < last:
                raise TraceFormatError("%s:%d: cycle %d after cycle %d" % (path, number, cycle, last))
            last = cycle
            if first is None:
                first = cycle
            stores[(kind,) + key].append((cycle, value, number))
    return stores, first


def store_name(store):
    return " ".join(str(part) for part in store)


def compare(expected, actual, offset):
    """Lists of value faults, count faults and timing slips."""
    value_faults = []
    count_faults = []
    slips = []
    slip_events = 0
    kinds = list(FORMATS)
    order = sorted(set(expected) | set(actual), key=lambda store: (kinds.index(store[0]), store[1:]))
    for store in order:
        ours = expected.get(store, [])
        theirs = actual.get(store, [])
        mismatch = None
        first_slip = None
        store_slips = 0
        for index, ((cycle_e, value_e, line_e), (cycle_a, value_a, line_a)) in enumerate(zip(ours, theirs)):
            if value_e != value_a:
                mismatch = (index, cycle_e, value_e, cycle_a - offset, value_a)
                break
            if cycle_a - offset != cycle_e:
                store_slips += 1
                if first_slip is None:
                    first_slip = (index, cycle_e, cycle_a - offset)
        if mismatch:
            index, cycle_e, value_e, cycle_a, value_a = mismatch
            hint = ""
            if index + 1 < len(ours) and ours[index + 1][1] == value_a:
                hint = ", the expected write looks missing"
            elif index + 1 < len(theirs) and theirs[index + 1][1] == value_e:
                hint = ", the actual write looks extra"
            value_faults.append("%s: write %d differs: expected %s at %d, actual %s at %d (aligned)%s"
                                % (store_name(store), index, " ".join(value_e), cycle_e, " ".join(value_a), cycle_a,
                                   hint))
        if len(ours) != len(theirs):
            longer, side = (ours, "expected only") if len(ours) > len(theirs) else (theirs, "actual only")
            cycle, value, _ = longer[min(len(ours), len(theirs))]
            if side == "actual only":
                cycle -= offset
            count_faults.append("%s: %d writes expected, %d actual; first %s: %s at %d (aligned)"
                                % (store_name(store), len(ours), len(theirs), side, " ".join(value), cycle))
        if first_slip:
            index, cycle_e, cycle_a = first_slip
            slip_events += store_slips
            slips.append("%s: %d writes in other cycles, first write %d at %d expected, %d actual (aligned)"
                         % (store_name(store), store_slips, index, cycle_e, cycle_a))
    return value_faults, count_faults, slips, slip_events


def main():
    parser = argparse.ArgumentParser(description="compare of two store write traces")
    parser.add_argument("expected")
    parser.add_argument("actual")
    parser.add_argument("--offset", type=int, default=None,
                        help="cycle of ACTUAL minus cycle of EXPECTED (default: from the first events)")
    parser.add_argument("--values-only", action="store_true", help="timing slips do not fail")
    parser.add_argument("--limit", type=int, default=20, help="lines shown of each list")
    arguments = parser.parse_args()

    try:
        expected, first_expected = read_trace(arguments.expected)
        actual, first_actual = read_trace(arguments.actual)
    except (OSError, TraceFormatError) as error:
        print("STORE COMPARE FAIL: %s" % error)
        return 1
    if first_expected is None or first_actual is None:
        print("STORE COMPARE FAIL: %s is empty" % (arguments.expected if first_expected is None else arguments.actual))
        return 1
    offset = first_actual - first_expected if arguments.offset is None else arguments.offset

    value_faults, count_faults, slips, slip_events = compare(expected, actual, offset)
    events = sum(len(values) for values in expected.values())
    print("stores %d expected, %d actual; writes %d expected, %d actual; offset %d (%s)"
          % (len(expected), len(actual), events, sum(len(values) for values in actual.values()), offset,
             "given" if arguments.offset is not None else "first events at %d and %d" % (first_expected,
                                                                                         first_actual)))
    for title, lines in (("value mismatches", value_faults), ("write count differences", count_faults),
                         ("timing slips", slips)):
        print("%s: %d stores" % (title, len(lines)) + (" (%d writes)" % slip_events if lines is slips else ""))
        for line in lines[:arguments.limit]:
            print("  " + line)
        if len(lines) > arguments.limit:
            print("  ... %d more" % (len(lines) - arguments.limit))
    failed = value_faults or count_faults or (slips and not arguments.values_only)
    print("STORE COMPARE %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
