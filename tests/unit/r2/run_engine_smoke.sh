#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_smoke.sh : revision-2 top level smoke run
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_engine_smoke.sh  (from the repository root)
set -uo pipefail

unit=engine_smoke
build=${RIFTIA_R2_BUILD:-build/r2/engine}
cases=${SMOKE_CASES:-tests/cases/workload.txt}
count=${SMOKE_COUNT:-2}
export RIFTIA_R2_BUILD=$build

fail() {
  echo "UNIT FAIL $unit $*"
  exit 1
}

# tables, file list and the lint gate
bash tests/unit/r2/run_engine_build.sh > "$build.build.log" 2>&1 \
  || { tail -20 "$build.build.log"; fail "(the top does not elaborate cleanly)"; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_engine_smoke \
  -Mdir "$build/smoke" -o tb -f "$build/files.f" \
  tb/riftia_tb_pkg.sv tb/riftia_detection_driver.sv tb/riftia_ring_bfm.sv \
  tests/unit/r2/tb_engine_smoke.sv > "$build/smoke_build.log" 2>&1 \
  || { tail -30 "$build/smoke_build.log"; fail "(build)"; }

timeout 170 "$build/smoke/tb" +cases="$cases" +count="$count" > "$build/smoke_run.log" 2>&1
status=$?
grep -E '^(word|MISS|note|UNIT)|Error|Assertion' "$build/smoke_run.log" | head -60
[ "$status" -eq 0 ] || fail "(simulation exit status $status)"
grep -q '^UNIT PASS engine_smoke' "$build/smoke_run.log" || fail "(see $build/smoke_run.log)"
echo "UNIT PASS $unit"
