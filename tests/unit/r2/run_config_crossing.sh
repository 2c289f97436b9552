#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_config_crossing.sh : configuration crossing across compute resets
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_config_crossing.sh [CROSSING.sv]  (from the repository root)
set -uo pipefail

unit=config_crossing
root=$(pwd)
work=${RIFTIA_R2_BUILD:-$root/build/r2/$unit}
crossing=${1:-rtl/riftia_config_crossing.sv}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_$unit -Mdir "$work/obj" -o tb \
  tests/unit/r2/tb_$unit.sv "$crossing" rtl/riftia_sync2.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "UNIT FAIL $unit (build)"; exit 1; }

# the ring clock at ten phases against clk
failed=""
for phase in 0.0 0.4 0.8 1.2 1.6 2.0 2.4 2.8 3.2 3.6; do
  "$work/obj/tb" +ring_phase=$phase > "$work/run_$phase.log" 2>&1
  if ! grep -q "^UNIT PASS $unit" "$work/run_$phase.log"; then
    grep "error" "$work/run_$phase.log" | head -5
    failed="$failed $phase"
  fi
  echo "phase $phase ns: $(grep '^trials' "$work/run_$phase.log")"
done

if [ -n "$failed" ]; then
  echo "UNIT FAIL $unit (ring phases:$failed)"
  exit 1
fi
echo "UNIT PASS $unit"
