#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_pairing_control.sh : pairing control bench against the model's passes
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_pairing_control.sh [LANES ...]  (from the repository root)
#
# RIFTIA_PAIRING_DETECTIONS limits the detections taken from each case file.
set -uo pipefail

unit=pairing_control
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
lanes_list=${*:-2 4 6}
detections=${RIFTIA_PAIRING_DETECTIONS:-0}
sources="rtl/riftia_pairing_control.sv rtl/riftia_lane.sv rtl/riftia_vector_file.sv rtl/riftia_cmul.sv
         rtl/riftia_normalizer.sv rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
failed=""

# vectors of all lane counts at once, one process each
pids=()
for lanes in $lanes_list; do
  folder=$work/lanes$lanes
  mkdir -p "$folder"
  rm -f "$folder/vectors.txt"
  python3 tests/unit/r2/pairing_control_vectors.py --lanes "$lanes" --detections "$detections" \
    --out "$folder/vectors.txt" > "$folder/vectors.log" 2>&1 &
  pids+=($!)
done
index=0
for lanes in $lanes_list; do
  wait "${pids[$index]}" || echo "vectors failed at LANES=$lanes" >> "$work/lanes$lanes/vectors.log"
  index=$((index + 1))
done

for lanes in $lanes_list; do
  folder=$work/lanes$lanes

  if grep -q "^vectors failed" "$folder/vectors.log" || [ ! -s "$folder/vectors.txt" ]; then
    tail -20 "$folder/vectors.log"
    failed="$failed vectors$lanes"
    continue
  fi
  cat "$folder/vectors.log"

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --assert --top-module tb_$unit -GLANES="$lanes" \
       -Mdir "$folder/obj" -o tb tests/unit/r2/tb_$unit.sv $sources > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    failed="$failed build$lanes"
    continue
  fi

  "$folder/obj/tb" +vectors="$folder/vectors.txt" > "$folder/run.log" 2>&1
  grep -v "^note" "$folder/run.log" | tail -30
  grep "^note" "$folder/run.log"
  if ! grep -q "^UNIT PASS $unit $lanes\$" "$folder/run.log" || grep -q "%Error" "$folder/run.log"; then
    failed="$failed lanes$lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "UNIT FAIL $unit$failed"
  exit 1
fi
echo "UNIT PASS $unit"
exit 0
