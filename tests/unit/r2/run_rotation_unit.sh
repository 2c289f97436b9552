#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_rotation_unit.sh : revision-2 rotation unit bench
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_rotation_unit.sh [COUNT] [SEED]  (from the repository root)
set -uo pipefail

unit=rotation_unit
count=${1:-3000}
seed=${2:-1}
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
sources="rtl/riftia_rotation_unit.sv rtl/riftia_scalar_pipe.sv rtl/riftia_va_file.sv
         rtl/riftia_scalar_file.sv rtl/riftia_givens.sv rtl/riftia_rsqrt.sv rtl/riftia_rsqrt_table.sv
         rtl/riftia_normalizer.sv rtl/riftia_scalar_multiplier.sv rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
mkdir -p "$work"

if ! python3 tests/unit/r2/rotation_unit_vectors.py "$count" "$seed" "$work/vectors.txt" > "$work/vectors.log" 2>&1; then
  tail -20 "$work/vectors.log"
  echo "UNIT FAIL $unit (vectors)"
  exit 1
fi
cat "$work/vectors.log"

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_$unit -Mdir "$work/obj" -o tb \
     tests/unit/r2/tb_$unit.sv $sources > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "UNIT FAIL $unit (build)"
  exit 1
fi

# an assertion of the unit fails the run as a mismatch does
"$work/obj/tb" +vectors="$work/vectors.txt" > "$work/run.log" 2>&1
status=$?
tail -20 "$work/run.log"
if [ $status -ne 0 ] || grep -q "%Error" "$work/run.log" || ! grep -q "^BENCH PASS$" "$work/run.log"; then
  echo "UNIT FAIL $unit (seed $seed)"
  exit 1
fi
echo "UNIT PASS $unit"
exit 0
