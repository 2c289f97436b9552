#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_covariance_control.sh : covariance control bench against the model
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_covariance_control.sh [LANES ...]  (from the repository root)
set -uo pipefail

unit=covariance_control
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
lanes_list=${*:-2 4}
sources="rtl/riftia_covariance_control.sv rtl/riftia_lane.sv rtl/riftia_vector_file.sv
         rtl/riftia_column_bound.sv rtl/riftia_cmul.sv rtl/riftia_normalizer.sv
         rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
failed=""

for lanes in $lanes_list; do
  folder=$work/lanes$lanes
  mkdir -p "$folder"

  if ! python3 tests/unit/r2/covariance_vectors.py --lanes "$lanes" --out "$folder/vectors.txt" \
       > "$folder/vectors.log" 2>&1; then
    tail -20 "$folder/vectors.log"
    failed="$failed vectors$lanes"
    continue
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --assert --top-module tb_$unit -GLANES="$lanes" \
       -Mdir "$folder/obj" -o tb tests/unit/r2/tb_$unit.sv $sources > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    failed="$failed build$lanes"
    continue
  fi

  echo "LANES = $lanes"
  "$folder/obj/tb" +vectors="$folder/vectors.txt" > "$folder/run.log" 2>&1
  tail -40 "$folder/run.log"
  if ! grep -q "^UNIT PASS $unit $lanes\$" "$folder/run.log"; then
    failed="$failed lanes$lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "UNIT FAIL $unit$failed"
  exit 1
fi
echo "UNIT PASS $unit"
exit 0
