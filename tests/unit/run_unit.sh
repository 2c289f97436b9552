#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh : build and run one arithmetic unit testbench
# ----------------------------------------------------------------------------
# usage: tests/unit/run_unit.sh UNIT COUNT SEED  (from the repository root)
set -euo pipefail

unit=$1
count=${2:-2000}
seed=${3:-1}
root=$(pwd)
work=$root/build/arithmetic/$unit
mkdir -p "$work"

# sources per unit
case $unit in
  cmul)            sources="rtl/riftia_cmul.sv" ;;
  normalizer)      sources="rtl/riftia_normalizer.sv" ;;
  reduction_tree)  sources="rtl/riftia_reduction_tree.sv" ;;
  cordic)          sources="rtl/riftia_cordic.sv" ;;
  angle_unit)      sources="rtl/riftia_angle_unit.sv rtl/riftia_cordic.sv rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv" ;;
  rsqrt)           sources="rtl/riftia_rsqrt.sv rtl/riftia_rsqrt_table.sv" ;;
  givens)          sources="rtl/riftia_givens.sv rtl/riftia_rsqrt.sv rtl/riftia_rsqrt_table.sv" ;;
  *) echo "unknown unit $unit"; exit 2 ;;
esac

python3 tests/unit/unit_vectors.py "$unit" "$count" "$seed" "$work/vectors.txt"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -j 4 \
  --top-module "tb_$unit" -Mdir "$work/obj" -o tb "tests/unit/tb_$unit.sv" $sources > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "UNIT FAIL $unit (build)"; exit 1; }
"$work/obj/tb" +vectors="$work/vectors.txt" | tee "$work/run.log" | tail -4
grep -q "UNIT PASS" "$work/run.log"
