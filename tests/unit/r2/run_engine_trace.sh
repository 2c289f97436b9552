#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_trace.sh : engine store trace against the model, store by store
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_engine_trace.sh  (from the repository root)
#        TRACE_CASES=<case file> TRACE_LANES=2 RIFTIA_R2_EXTRA=<folder>
#        TRACE_MODE=covariance (the engine's own covariance, default) or standin
#        TRACE_DETECTIONS=1 (detections back to back, covariance mode only)
set -uo pipefail

unit=engine_trace
root=$(pwd)
build=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
cases=${TRACE_CASES:-tests/cases/workload.txt}
lanes=${TRACE_LANES:-2}
mode=${TRACE_MODE:-covariance}
detections=${TRACE_DETECTIONS:-1}
mkdir -p "$build"

fail() {
  echo "UNIT FAIL $unit $*"
  exit 1
}

case $mode in
  covariance) ;;
  standin)    [ "$detections" = 1 ] || fail "(the stand-in covariance runs one detection)" ;;
  *)          fail "(unknown TRACE_MODE $mode)" ;;
esac

# ============================================================================
# Model trace, the snapshots and the covariance words it starts from
# ============================================================================
python3 model/r2/store_trace_r2.py "$cases" --lanes "$lanes" --detections "$detections" --out "$build/model.txt" \
  > "$build/model.log" 2>&1 || { cat "$build/model.log"; fail "(model trace)"; }

python3 - "$cases" "$detections" "$build/snapshots.txt" <<'PYTHON' || fail "(snapshots)"
import sys
sys.path.insert(0, "model/r2")
import gen_cases_r2
import store_trace_r2

cases, count, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
records = gen_cases_r2.read_file(cases)[:count]
detections = store_trace_r2.detections_of(cases, count)[0]
if len(records) < count:
    sys.exit("%s holds %d detections" % (cases, len(records)))
configurations = {(item.threshold, item.limit, item.sweep_limit) for item in detections}
if len(configurations) != 1:
    sys.exit("the detections differ in their configuration, which the bench holds fixed")
first = detections[0]
with open(out, "w") as handle:
    handle.write("%04x %d %d %d\n" % (first.threshold, first.limit, first.sweep_limit, count))
    for item, (_, beats, _) in zip(detections, records):
        handle.write("%04x\n" % item.tag)
        for beat in beats:
            handle.write("%032x\n" % beat)
PYTHON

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

if [ "$mode" = covariance ]; then
  source_file=+snapshots="$build/snapshots.txt"
else
  source_file=+covariance="$build/covariance.txt"
fi
timeout $((600 * detections)) "$build/sim/tb" "$source_file" +out="$build/rtl.txt" +limit=$((40000 * detections)) \
  > "$build/run.log" 2>&1
status=$?
grep -E '^(note|MISS|UNIT)|Error|Assertion' "$build/run.log" | head -20
[ "$status" -eq 0 ] || fail "(simulation exit status $status)"
grep -q '^UNIT DONE' "$build/run.log" || fail "(simulation did not finish, $build/run.log)"

# ============================================================================
# Compare, store by store
# ============================================================================
# Each store's values are compared in order and the cycles apart from the
# values. With the stand-in covariance, whose words the bench writes, the
# model's covariance bank writes are left out; the Householder phase runs up
# to the first eigenvector bank write and must match, and the rest of the
# detection is compared and reported. With the engine's own covariance every
# store of every detection must match, the covariance writes and the column
# exponents XE16 to XE31 included.
python3 - "$build/model.txt" "$build/rtl.txt" "$mode" <<'PYTHON'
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


if sys.argv[3] == "covariance":
    model, model_start, _ = load(sys.argv[1], False)
    unit, unit_start, _ = load(sys.argv[2], False)
    merged_model = {}
    merged_unit = {}
    for phase in (0, 1):
        for key, values in model[phase].items():
            merged_model.setdefault(key, []).extend(values)
        for key, values in unit[phase].items():
            merged_unit.setdefault(key, []).extend(values)
    results = len(merged_model.get(("RESULT",), []))
    if results == 0:
        print("UNIT FAIL engine_trace (the model trace holds no result word)")
        sys.exit(1)
    differing = show("whole run", merged_model, merged_unit)
    if differing:
        print("UNIT FAIL engine_trace (%d stores differ)" % differing)
        sys.exit(1)
    print("UNIT PASS engine_trace")
    sys.exit(0)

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
