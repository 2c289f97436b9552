#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane_control.sh : lane control bench against the model trace
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_lane_control.sh [LANES ...]  (from the repository root)
set -uo pipefail

unit=lane_control
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
lanes_list=${*:-2 4}
mkdir -p "$work"
status=0

# the pairing expander, from RIFTIA_R2_EXTRA where that folder holds one
pairing=rtl/riftia_pairing_control.sv
if [ -n "${RIFTIA_R2_EXTRA:-}" ] && [ -f "$RIFTIA_R2_EXTRA/riftia_pairing_control.sv" ]; then
  pairing=$RIFTIA_R2_EXTRA/riftia_pairing_control.sv
fi
[ -f "$pairing" ] || { echo "UNIT FAIL $unit (no $pairing)"; exit 1; }

for lanes in $lanes_list; do
  folder=$work/lanes$lanes
  mkdir -p "$folder"

  # sub-program table and trace from the model
  python3 model/r2/rom_gen_r2.py "$folder/roms" --lanes "$lanes" > "$folder/rom.log" 2>&1 \
    || { cat "$folder/rom.log"; echo "UNIT FAIL $unit (table, LANES=$lanes)"; exit 1; }
  python3 tests/unit/r2/lane_control_vectors.py --lanes "$lanes" --out "$folder/trace.txt" \
    || { echo "UNIT FAIL $unit (trace, LANES=$lanes)"; exit 1; }

  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module tb_$unit -Mdir "$folder/obj" -o tb \
    tests/unit/r2/tb_$unit.sv rtl/riftia_lane_control.sv "$pairing" "$folder/roms/riftia_r2_sub_rom.sv" \
    "$folder/roms/riftia_r2_sub_summary.sv" \
    > "$folder/build.log" 2>&1 \
    || { tail -30 "$folder/build.log"; echo "UNIT FAIL $unit (build, LANES=$lanes)"; exit 1; }

  echo "LANES = $lanes"
  "$folder/obj/tb" +trace="$folder/trace.txt" > "$folder/run.log" 2>&1
  grep -v "^note" "$folder/run.log" | tail -40
  grep -q "^UNIT PASS $unit" "$folder/run.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "UNIT PASS $unit"
else
  echo "UNIT FAIL $unit (see the mismatches above)"
fi
exit $status
