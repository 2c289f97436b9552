#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_cycles.sh : engine store trace at four and six lanes, with the
# RTL's cycles a detection held to the limits of the budget report
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_engine_cycles.sh  (from the repository root)
#        CYCLE_LIMITS="4:8005 6:7983" to give other limits, to see it fail
#
# The first fourteen detections of tests/cases/workload.txt are the twelve
# workload detections of the budget report (Riftia-DOA Engine Revision 2,
# section 7.3) and two more, run back to back. At each lane count the engine
# store trace must pass (every stored value equal to the model's), and the
# mean cycles a detection of the RTL, between the Householder starts (the
# write of scalar register 0) of detections 2 and 13, must lie at or under the
# limit. That is the budget report's mean (detections 2 to 12), taken on the
# RTL instead of the cycle model.
set -uo pipefail

unit=engine_cycles
root=$(pwd)
limits=${CYCLE_LIMITS:-"4:8005 6:7983"}
build_root=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
detections=14

fail() {
  echo "UNIT FAIL $unit $*"
  exit 1
}

mkdir -p "$build_root"
failed=
for limit in $limits; do
  lanes=${limit%%:*}
  cycles=${limit##*:}
  [[ "$lanes" =~ ^[0-9]+$ && "$cycles" =~ ^[0-9]+$ ]] || fail "(cannot read the limit $limit, LANES:CYCLES)"
  build=$build_root/lanes$lanes
  rm -rf "$build"
  TRACE_LANES=$lanes TRACE_DETECTIONS=$detections RIFTIA_R2_BUILD=$build \
    bash tests/unit/r2/run_engine_trace.sh > "$build.log" 2>&1
  status=$?
  grep -E '^(whole run|UNIT)' "$build.log"
  [ "$status" -eq 0 ] && grep -q '^UNIT PASS engine_trace' "$build.log" \
    || fail "(store trace at $lanes lanes, $build.log)"

  python3 - "$build/rtl.txt" "$build/model.txt" "$lanes" "$cycles" <<'PYTHON' || failed="$failed $lanes"
import sys

rtl, model, lanes, limit = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])


def starts(path):
    """Cycles of the writes of scalar register 0, one at each Householder start."""
    cycles = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 3:
                sys.exit("%s line %d does not parse: %r" % (path, number, line))
            if fields[1] == "S" and fields[2] == "0":
                cycles.append(int(fields[0]))
    if len(cycles) < 13:
        sys.exit("%s holds %d Householder starts, fewer than 13" % (path, len(cycles)))
    return cycles


def mean(cycles):
    return (cycles[12] - cycles[1]) / 11


unit = mean(starts(rtl))
reference = mean(starts(model))
verdict = "pass" if unit <= limit else "FAIL"
print("lanes %d: RTL %.1f cycles a detection (cycle model %.1f), limit %d: %s"
      % (lanes, unit, reference, limit, verdict))
sys.exit(0 if unit <= limit else 1)
PYTHON
done

[ -z "$failed" ] || fail "(lanes$failed above their limits)"
echo "UNIT PASS $unit"
