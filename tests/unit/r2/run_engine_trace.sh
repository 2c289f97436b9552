#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_trace.sh : Householder phase of the engine against the model
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_engine_trace.sh  (from the repository root)
#        TRACE_CASES=<case file> TRACE_LANES=2 RIFTIA_R2_EXTRA=<folder>
set -uo pipefail

unit=engine_trace
root=$(pwd)
build=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
cases=${TRACE_CASES:-tests/cases/r2/workload.txt}
lanes=${TRACE_LANES:-2}
mkdir -p "$build"

fail() {
  echo "UNIT FAIL $unit $*"
  exit 1
}

# ============================================================================
# Model trace and the covariance words it starts from
# ============================================================================
python3 model/r2/store_trace_r2.py "$cases" --lanes "$lanes" --detections 1 --out "$build/model.txt" \
  > "$build/model.log" 2>&1 || { cat "$build/model.log"; fail "(model trace)"; }

python3 - "$cases" "$build/model.txt" "$build/covariance.txt" <<'PYTHON' || fail "(covariance words)"
import sys
sys.path.insert(0, "model/r2")
import store_trace_r2

cases, trace, out = sys.argv[1:]
detection = store_trace_r2.detections_of(cases, 1)[0][0]
lines = [line.split() for line in open(trace)]
first_scalar = min(int(fields[0]) for fields in lines if fields[1] == "S")
with open(out, "w") as handle:
    handle.write("%04x %d %d %d\n" % (detection.threshold, detection.limit, detection.sweep_limit,
                                      detection.tag))
    for fields in lines:
        if fields[1] == "BANK" and int(fields[0]) < first_scalar and int(fields[2]) < 8:
            handle.write("%s %s %s\n" % (fields[2], fields[3], fields[4]))
PYTHON

# ============================================================================
# Engine run
# ============================================================================
RIFTIA_R2_BUILD=$build LANES=$lanes bash tests/unit/r2/run_engine_build.sh > "$build/lint.out" 2>&1 \
  || { tail -20 "$build/lint.out"; fail "(the top does not lint cleanly)"; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_$unit -GLANES="$lanes" \
  -Mdir "$build/sim" -o tb -f "$build/files.f" tests/unit/r2/tb_$unit.sv > "$build/sim_build.log" 2>&1 \
  || { tail -30 "$build/sim_build.log"; fail "(build)"; }

timeout 600 "$build/sim/tb" +covariance="$build/covariance.txt" +out="$build/rtl.txt" > "$build/run.log" 2>&1
status=$?
grep -E '^(note|MISS|UNIT)|Error|Assertion' "$build/run.log" | head -20
[ "$status" -eq 0 ] || fail "(simulation exit status $status)"
grep -q '^UNIT DONE' "$build/run.log" || fail "(simulation did not finish, $build/run.log)"

# ============================================================================
# Compare, store by store
# ============================================================================
# The covariance words are written by the bench, so the model's covariance
# bank writes are left out. Each store's values are compared in order and
# the cycles apart from the values. The Householder phase runs up to the
# first eigenvector bank write and must match; the rest of the detection is
# compared and reported.
python3 - "$build/model.txt" "$build/rtl.txt" <<'PYTHON'
import collections
import sys


def load(path, covariance):
    lines = [line.split() for line in open(path)]
    start = min(int(fields[0]) for fields in lines if fields[1] == "S")
    middle = min([int(fields[0]) for fields in lines if fields[1] == "BANK" and int(fields[2]) >= 8] or [1 << 30])
    phases = ({}, {})
    for fields in lines:
        cycle = int(fields[0])
        kind = fields[1]
        if covariance and kind == "BANK" and cycle < start:
            continue
        if kind in ("BANK", "VR"):
            key, value = (kind, int(fields[2]), int(fields[3])), fields[4]
        elif kind == "VA":
            key, value = (kind, int(fields[2])), " ".join(fields[3:])
        elif kind == "RESULT":
            key, value = (kind,), fields[2]
        else:
            key, value = (kind, int(fields[2])), fields[3]
        phases[0 if cycle < middle else 1].setdefault(key, []).append((cycle - start, value))
    return phases, start, middle - start


def compare(model, unit):
    first = []
    values = 0
    drift = collections.Counter()
    for key in sorted(set(model) | set(unit)):
        want = model.get(key, [])
        got = unit.get(key, [])
        for index in range(max(len(want), len(got))):
            if index >= len(want) or index >= len(got) or want[index][1] != got[index][1]:
                first.append((want[index][0] if index < len(want) else 1 << 30, key, index,
                              want[index] if index < len(want) else None, got[index] if index < len(got) else None))
                break
            values += 1
            drift[got[index][0] - want[index][0]] += 1
    return values, sorted(first), drift


def show(name, model, unit):
    values, first, drift = compare(model, unit)
    stores = set(model) | set(unit)
    kinds = collections.Counter(key[0] for key in model)
    print("%s: %d values of %d stores compared (%s), %d stores differ" % (
        name, values, len(stores), ", ".join("%s %d" % item for item in sorted(kinds.items())), len(first)))
    print("  cycle offset, unit minus model, from the first scalar write: %s" % ", ".join(
        "%+d x%d" % item for item in sorted(drift.items(), key=lambda item: -item[1])[:6]))
    for cycle, key, index, want, got in first[:8]:
        print("  MISMATCH %s value %d: model %s, unit %s" % (
            " ".join(str(part) for part in key), index, "%s at %d" % (want[1], want[0]) if want else "none",
            "%s at %d" % (got[1], got[0]) if got else "none"))
    return len(first)


model, model_start, model_length = load(sys.argv[1], True)
unit, unit_start, unit_length = load(sys.argv[2], False)
print("Householder phase: model cycles %d to %d, unit %d to %d" % (
    model_start, model_start + model_length, unit_start, unit_start + unit_length))
householder = show("Householder phase", model[0], unit[0])
show("rest of the detection (reported only)", model[1], unit[1])
if householder:
    print("UNIT FAIL engine_trace (%d stores of the Householder phase differ)" % householder)
    sys.exit(1)
print("UNIT PASS engine_trace")
PYTHON
