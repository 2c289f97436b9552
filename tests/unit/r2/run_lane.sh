#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane.sh : revision-2 lane bench at two, three and four lanes
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_lane.sh [SEED]  (from the repository root)
set -uo pipefail

unit=lane
seed=${1:-1}
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
sources="rtl/riftia_lane.sv rtl/riftia_vector_file.sv rtl/riftia_cmul.sv rtl/riftia_normalizer.sv
         rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
failed=""

for lanes in 2 3 4; do
  folder=$work/lanes$lanes
  mkdir -p "$folder"

  if ! python3 tests/unit/r2/lane_vectors.py "$lanes" "$seed" "$folder/vectors.txt" "$folder/vr_expected.txt" \
       > "$folder/vectors.log" 2>&1; then
    tail -20 "$folder/vectors.log"
    failed="$failed vectors$lanes"
    continue
  fi
  cat "$folder/vectors.log"

  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --assert --top-module tb_$unit -GLANES=$lanes \
       -Mdir "$folder/obj" -o tb tests/unit/r2/tb_$unit.sv tests/unit/r2/store_monitor.sv $sources \
       > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    failed="$failed build$lanes"
    continue
  fi

  rm -f "$folder/vr_trace.txt"
  "$folder/obj/tb" +vectors="$folder/vectors.txt" +store_trace="$folder/vr_trace.txt" > "$folder/run.log" 2>&1
  tail -12 "$folder/run.log"
  if ! grep -q "^UNIT PASS $unit $lanes\$" "$folder/run.log"; then
    failed="$failed lanes$lanes"
  fi

  # VR writes seen by the store monitor against those of the vectors
  python3 tests/unit/r2/store_compare.py "$folder/vr_expected.txt" "$folder/vr_trace.txt" > "$folder/compare.log" 2>&1
  cat "$folder/compare.log"
  if ! grep -q "^STORE COMPARE PASS\$" "$folder/compare.log"; then
    failed="$failed trace$lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "UNIT FAIL $unit$failed"
  exit 1
fi
echo "UNIT PASS $unit"
exit 0
