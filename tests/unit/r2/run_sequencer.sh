#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sequencer.sh : sequencer bench against the model issue trace
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_sequencer.sh [--break-index]  (from the repository root)
set -uo pipefail

unit=sequencer
lanes=2
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
mkdir -p "$work/roms"

# main table ROM, generated and read back against the model
if ! python3 model/r2/rom_gen_r2.py "$work/roms" --lanes $lanes > "$work/roms.log" 2>&1; then
  tail -20 "$work/roms.log"
  echo "UNIT FAIL $unit (table generation)"
  exit 1
fi

if ! python3 tests/unit/r2/sequencer_vectors.py "$work/vectors.txt" --lanes $lanes "$@" \
     > "$work/vectors.log" 2>&1; then
  tail -20 "$work/vectors.log"
  echo "UNIT FAIL $unit (vectors)"
  exit 1
fi
cat "$work/vectors.log"

sources="rtl/riftia_sequencer.sv $work/roms/riftia_r2_main_rom.sv"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --assert --top-module tb_$unit -GLANES=$lanes \
     -Mdir "$work/obj" -o tb tests/unit/r2/tb_$unit.sv $sources > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "UNIT FAIL $unit (build)"
  exit 1
fi

"$work/obj/tb" +vectors="$work/vectors.txt" > "$work/run.log" 2>&1
tail -22 "$work/run.log"
if grep -q "^UNIT PASS $unit\$" "$work/run.log" && ! grep -q "UNIT FAIL" "$work/run.log"; then
  echo "UNIT PASS $unit"
  exit 0
fi
echo "UNIT FAIL $unit"
exit 1
