#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_column_bound.sh : bench of the column bound unit
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_column_bound.sh [SEED]  (from the repository root)
set -uo pipefail

unit=column_bound
seed=${1:-1}
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
sources="rtl/riftia_column_bound.sv rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
failed=""

for lanes in 2 4 6; do
  folder=$work/lanes$lanes
  mkdir -p "$folder"

  if ! python3 tests/unit/r2/column_bound_vectors.py "$lanes" "$seed" "$folder/vectors.txt" \
       > "$folder/vectors.log" 2>&1; then
    tail -20 "$folder/vectors.log"
    failed="$failed vectors$lanes"
    continue
  fi

  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_$unit -GLANES=$lanes \
       -Mdir "$folder/obj" -o tb tests/unit/r2/tb_$unit.sv $sources > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    failed="$failed build$lanes"
    continue
  fi

  "$folder/obj/tb" +vectors="$folder/vectors.txt" > "$folder/run.log" 2>&1
  tail -22 "$folder/run.log"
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
